-y rtl
-y views
+libext+.sv+.v
tb/atcam_tb_pkg.sv
tb/atcam_bank_tb.sv
