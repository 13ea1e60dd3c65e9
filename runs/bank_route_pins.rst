=========================================
Bank detailed route: pins under M5 straps
=========================================

The first detailed route of the bank ran for 303 s and stopped with 81
router markers, all on M4 and M5 at the north and south edges. Every marker
paired a port with a supply net.

.. code-block:: text

   violation type: Short
       srcs: net:key_data[100] net:VDD
       bbox = (110.7360, 139.9160) - (110.7600, 140.0000) on Layer M5
   violation type: Short
       srcs: net:ins_mask[83] net:VDD
       bbox = (110.8310, 0.0000) - (110.8330, 0.0840) on Layer M5

Cause
=====

The M5 and M6 straps run to the outline, so that the macros' M4 supply pins
meet them. The floorplan placed the pins before the grid existed, so the pin
placer could not see the straps, and about one M5 pin slot in twenty lay on
or beside a strap. The router then spent its rounds on shorts it could not
remove.

Fix
===

The floorplan now builds the grid first and places the pins after it. The
pin placer leaves out the slots under special wires (132 of them on the
bank), so no pin meets a strap.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Detailed route
   * - Pins before the grid
     - 81 (52 on M5, 29 on M4)
     - 303 s
   * - Pins after the grid
     - 0
     - 14 s

Global routing was clean in both runs (25.3% use, no overflow), with the
tightest gcells at the mouths of the pin channels (119% of what detailed
routing can fill, 4.2% of the die above 100%).
