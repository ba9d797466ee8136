Clean 06: first make signoff from a clean checkout
==================================================

We cloned the repository at the route-04 record (the flow scripts of route-05) into an empty
folder, linked an empty ``build/`` and ran ``make signoff NUM_CORES=8 JOBS=8`` with an empty HOME.
Synthesis to GDS took 47 minutes, the sign-off command 14 minutes (every check, both modes, SS, TT
and FF), and the own scripts about 20 minutes. It is the first run in which gate-level simulation,
the full deck run and the bench, coverage and mutants ran in one sign-off run on one database.

Verdict
-------

::

    SIGNOFF FAIL bowfin_sfa (not signed off): 25 passed; failed: slack, electrical, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

Passed: size, placement, structure, design, grid, equiv, parasitics, corners, lvs, macros,
routing, crossings, coverage, power, constrained, clocks, exceptions, sdc, bench, gatesim, ir,
drc, rtl, mutants and goals. ``lock`` is not applicable in a clone with no locked copy beside it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - hold/shift/SS, TT, FF
     - -51.4 ps, 233 endpoints (transfer bank to pending bank)
     - the sign-off run times the scan flops' D inputs in shift mode, while the flow's shift-mode
       repair held scan_en at 1 and saw only the scan inputs
   * - hold/func/FF
     - -0.85 ps, one scan input in beam 4's prefetch buffer
     - within the repair's estimate, lost in routing
   * - slew/func/FF and slew/shift/FF
     - 335 ps against 320 on 18 pins
     - a BUFx10 driving 72 loads over 26 x 20 um, left by placement repair
   * - record
     - no row in ``runs/signoff.csv``
     - the figures had never been recorded
   * - pending rows
     - four rows with nothing failing under them
     - the lane windows, the port buffer and the shift hold at the lanes now pass

setup/func/SS passed by 0.009 ps. The IR drop was 2.10% (VDD), the deck run read 258 rules with no
violation beyond the stock markers, and gate-level simulation passed all 11 runs on both netlists
from four starts each.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - insertion, worst sink or fwd_clk pin
     - 316.8 ps
     - 198.2 ps
     - 350 ps
   * - core_clk skew
     - 87.8 ps, missed
     - 55.1 ps
     - 80 ps
   * - lane-to-lane spread
     - 4.6 ps
     - 3.0 ps
     - 150 ps
   * - port registers against their mean
     - +18.0 ps
     - +13.4 ps
     - 25 ps
   * - SRAM clock pins against their input registers
     - +58.2 ps, missed
     - +43.0 ps, missed
     - 40 ps
   * - clock-pin slew at TT
     - 77.8 ps (func), 106.6 ps (shift), missed
     -
     - 60 ps

The lane table passed (every lane within ±35 ps at SS and FF), as did the SLVT share (11.55%).

Fixes for the next run
----------------------

* Shift-mode hold repair with scan_en left free, as in the functional repair.
* ``repair_design`` with 20% slew and capacitance margins, and a setup margin of 10 ps.
* Lane leaves 58 ps before the latest register at the estimate (skew here ran 14 ps above the
  estimate's difference).
* SRAM clock buffers aimed at the mean arrival of the registers that drive the SRAM's inputs, which
  is what the own clock report holds them to, and not at a nearby queue register.
* Two repeaters between the register tree's root chain and each lane trunk buffer (78 ps of slew at
  the trunk input), a BUFx12f at the scan_clk port and a second one beside the hclk clock mux
  (107 ps at that mux in shift mode).

A second clean run (clean-07) was started from the next commit and stopped at the clock tree stage
once these results were in.
