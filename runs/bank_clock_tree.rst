=====================================
Bank clock tree and memory clock pins
=====================================

The bank's tree was first built with the seventeen memories' clock pins
taken off the clock net, and each memory was then hung on a buffer of its
own, fed from the input of the nearest register leaf. This is how the tree
builder of the stock flow is kept from putting the memories on a tree of
their own.

That buffer drove two 25 fF clock pins from the pin channel, some way from
the leaf, and took 57 to 83 ps. The memories were then clocked about 80 ps
after their registers, which failed hold at every memory input and cost
setup on the read path.

.. code-block:: text

   u_key.b1_index[2]/CLK (SDFHx4)     145.0   register, fast corner
   macro_clkbuf6511/Y (BUFx8)          233.0
   u_ram16.u_macro/clk1                235.4
   library hold time                    50.0
   slack (VIOLATED)                    -92.1

   u_ram3.u_macro/dout1[7] -> u_ways.b3_hit[0]/D   slack -54.1   slow corner

The router's own tree builder was then run with the memory pins left on the
net. It takes each memory clock pin as a sink of the register tree, with a
buffer of its own (34 leaves of fanout 1), and balances it with the
registers, so the memories are clocked with their registers (169 ps against
141 to 174 ps for the registers at the fast corner). We kept that, and the
memory pins stay on the net.

.. list-table::
   :header-rows: 1

   * - Tree (before repair)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Memory clock against registers
   * - Memory pins hung on leaves after the tree
     - -54.1
     - -92.1
     - about 80 ps late
   * - Memory pins left as sinks of the tree
     - -0.9
     - -68.0 (input ports)
     - balanced

Both runs used M5 wire values for the clock (``set_wire_rc -clock -layer
M5``), LVT ``BUFx12f`` and ``BUFx8`` in the tree with a ``BUFx16f`` root,
24 sinks a leaf and ``-max_skew`` 25 ps. The tree reached 14,554 sinks with
a latency of 255 to 275 ps at the slow corner. The timer puts the registers
62 ps apart over all edges with the 5% derates, because it counts the clock
gates' own pins, which the clock reaches 155 ps before the last register.
Sign-off read 22.7 ps of clock skew and 12.1 ps of port skew on
the signed-off bank, against its limit of 30 ps at the port registers
(``bank_signoff.rst``).
