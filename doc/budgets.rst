======================
Partition port budgets
======================

Every partition port on ``clk`` is a register-to-register path that crosses
one edge of the partition. We split each such path between the top and the
partition, so that each level can be closed on its own. The input or output
delay that a partition's SDC gives a port is the top's share of the path, and
the rest of the 0.709 ns period, less the 20 ps setup uncertainty, belongs to
the partition. Both shares count from the mean clock arrival at the port
registers of the level, as sign-off does.

The banks and the rule store have no other clock. Their scan ports get the
same 3 ns on each side as the top's scan ports in shift mode. In functional
mode ``scan_out`` carries no data and gets a nominal output budget of 100 ps,
so that no exception is needed.

Where the paths run
===================

The top's floorplan places every register that faces a partition close to
the partition edge it talks to.

* K1, the key repeater of each bank, sits in the north band above its bank.
  The bank's key pins are on its north edge, so the wire from K1 to the pin
  is about 20 um. K1 of banks 0 and 3 sits on the half of the bank that
  faces K0, up to about 110 um from the pins, which the top's share of the
  key input (350 ps against the 170 ps counted below) covers.
* R1, the result repeater, sits with the merge and O under the result pins.
  The banks' result outputs leave from registers, so the wires of up to
  350 um run from the bank's pins to R1 in the top's share, and the merge's
  compare stays short. R1 was first placed under each bank's result pins,
  and the compare from R1 to the merge then missed by 90 ps.
* The insert bus, the responses, the bank configuration bus, the status bits
  and the synchronized reset pass through a register stage of the south band
  in each bank column (``atcam_column``). Such a band register can be up to
  about 100 um along the band from the pin it drives or reads.
* The rule store is reached from the band registers of the last column. Its
  pins must lie within the same 100 um of those registers.

Cell and wire figures
=====================

We timed the pieces of these paths in OpenSTA at the SS corner with RVT
cells, the scan flop that the layout swaps in, and the platform's M4 figures
(20 ohm and 0.19 fF per um). Every figure below already carries the 5% late
derate of the sign-off SDC.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Piece
     - Delay (ps)
   * - Clock to QN of ``SDFHx1``
     - 81
   * - ``BUFx4`` driving 20 um and one pin
     - 54
   * - ``BUFx4`` driving 100 um, wire included
     - 96
   * - ``BUFx4`` driving 10 um to a flop after a long wire
     - 61
   * - Setup of ``SDFHx1``
     - 44
   * - Spread of the port registers' clock around the mean
     - 35

The last row is the spread that sign-off allows at port registers on ASAP7
(5% of the period). We give it to the top's share, because the top's tree
balances to the partitions' views and carries the larger error.

Rule
====

For each port class we add up the top's share and the partition's share. Of
what remains of the 689 ps, each side gets half. The budget in the
partition's SDC is the top's share plus its half, rounded to 5 ps. This keeps
the two levels consistent by construction, since the top times the same path
with the partition's Liberty view and needs only its own share to fit.

Bank
====

The bank registers its key, insert and configuration inputs at its edge (B0
and the insert input register) and drives its outputs from registers (B7, the
response register and the status flops). The synchronized reset is the
exception, since it fans out to every reset flop and to the clock gate
enables. We allow four buffer levels, the reset gate in front of the flop
and its setup for it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Ports
     - Direction
     - Top share (ps)
     - Bank share (ps)
     - Left (ps)
     - Budget (ps)
   * - ``key_valid``, ``key_data``
     - input
     - 170
     - 160
     - 359
     - 350
   * - ``res_valid``, ``res_hit``, ``res_id``
     - output
     - 80
     - 135
     - 474
     - 315
   * - ``ins_*``, ``cfg_*``
     - input
     - 265
     - 105
     - 319
     - 425
   * - ``ack_*``, ``sts_*``
     - output
     - 235
     - 135
     - 319
     - 395
   * - ``rst_n``
     - input
     - 265
     - 320
     - 104
     - 315

The shares are made up as follows.

* Key input. The top has K1's clock to output and one buffer over 20 um. The
  bank has a pin buffer, one buffer into the cloned B0 registers and their
  setup.
* Result output. The bank has B7's clock to output and one buffer over 20 um.
  The top has R1's setup and, since R1 sits with the merge, a buffered wire of
  up to 350 um, which the 474 ps left cover.
* Band inputs. The top has the band register, one buffer and one 100 um
  buffered wire. The bank has one buffer and its input register's setup.
* Band outputs. The bank has the register and one buffer. The top has the
  100 um wire, one buffer and the band register's setup.

Rule store
==========

The rule store registers its responses (``ack_*``) at its edge, but its
register accesses and commands pass logic before their first register. A
register read decodes ``cfg_addr`` and selects the read data into
``sts_rdata`` in the same cycle, and a command goes into the mover's start
logic. We took the rule store's share of these two classes from its
synthesized netlist, timed without wires (322 ps and 268 ps), rounded up. The
outputs all leave from registers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Ports
     - Direction
     - Top share (ps)
     - Rule store share (ps)
     - Left (ps)
     - Budget (ps)
   * - ``cfg_*``
     - input
     - 265
     - 325
     - 99
     - 315
   * - ``cmd_*``
     - input
     - 265
     - 270
     - 154
     - 340
   * - ``ack_*``
     - input
     - 265
     - 105
     - 319
     - 425
   * - ``ins_*``, ``sts_*``
     - output
     - 235
     - 135
     - 319
     - 395
   * - ``rst_n``
     - input
     - 265
     - 320
     - 104
     - 315

The access and command inputs leave the least margin on both sides. A
register stage at the rule store's edge for ``cfg_*`` and ``cmd_*`` would
bring them to the 425 ps of the other band inputs, at one more cycle of
latency on paths that have no latency target.

Hold side
=========

Every ``-min`` delay is 0. The launching register's clock to output at FF
(about 37 ps) makes up for its clock arriving up to 35 ps before the mean, so
data never reaches the far side before the edge. Each level repairs hold on
its own share of the path against that figure.

Checks
======

Each budget stands in the partition's sign-off configuration as a port
limit, so the SDC check fails if the SDC gives less. The top's sign-off times
the other side of every path against the partition's Liberty view. Every
figure here comes from cell tables and the platform's wire figures rather than
from a layout, so the budgets are estimates until both levels are routed.

1.5 GHz grade
=============

The 1.5 GHz grade keeps the floorplan, the registers at the partition edges
and every share above, and takes the budgets again by the same rule from the
0.666 ns period: 646 ps remain after the 20 ps setup uncertainty, so each
side loses about 21 ps against the 1.41 GHz budgets. The spread of the port
registers' clock (5% of the period, 33 ps) stays counted as 35 ps in the
top's shares. The grade's partition SDCs and sign-off configurations carry
these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Ports
     - Direction
     - Top share (ps)
     - Partition share (ps)
     - Left (ps)
     - Budget (ps)
   * - bank ``key_valid``, ``key_data``
     - input
     - 170
     - 160
     - 316
     - 330
   * - bank ``res_valid``, ``res_hit``, ``res_id``
     - output
     - 80
     - 135
     - 431
     - 295
   * - bank ``ins_*``, ``cfg_*``
     - input
     - 265
     - 105
     - 276
     - 405
   * - bank ``ack_*``, ``sts_*``
     - output
     - 235
     - 135
     - 276
     - 375
   * - bank ``rst_n``
     - input
     - 265
     - 320
     - 61
     - 295
   * - rule store ``cfg_*``
     - input
     - 265
     - 325
     - 56
     - 295
   * - rule store ``cmd_*``
     - input
     - 265
     - 270
     - 111
     - 320
   * - rule store ``ack_*``
     - input
     - 265
     - 105
     - 276
     - 405
   * - rule store ``ins_*``, ``sts_*``
     - output
     - 235
     - 135
     - 276
     - 375
   * - rule store ``rst_n``
     - input
     - 265
     - 320
     - 61
     - 295

The top's key input and result output delays are the neighbours' figures
(285 ps and 320 ps) in both grades, so at 0.666 ns the top keeps 361 ps from
the key pin to K0 and 326 ps from O to the result pin.
