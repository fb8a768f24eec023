A taller street between B and C
===============================

The overflow of the freeze netlist sits beside B, in the street between B and C and in the east
strip next to it (``place_6_freeze``). We gave that street more height at the cost of the
centre column's outer streets, with the centre gaps set to 45 um above F, the shared rest
between F and B (78.6 um), 110 um between B and C (113.1 um after the pin-grid offset) and
45 um below C, and placed the freeze RTL of commit ``56f0c23`` again with ``make place
THREADS=6``. Both runs below had the trial global route on the placed database, before the tree.

.. list-table::
   :header-rows: 1

   * - Centre streets (um)
     - core_clk WNS / TNS placed (ns)
     - Route usage
     - Overflow
     - Wirelength (m)
   * - about 70 each (CI build of ``55697c4``)
     - -0.334 / -0.96
     - 100.9%
     - 141,808
     - 6.80
   * - 42, 79, 113, 48
     - -0.357 / -1.56
     - 100.2%
     - 135,022
     - 6.78

The taller street took 5% off the overflow and changed the timing little. The hot spot stays in
the same place, in the east half of that street and over B and C beside it, so the street's
height is not what limits it. The settings keep the equal streets. Detailed routing was not
tried.
