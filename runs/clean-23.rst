Clean 23: release 1.2, SRAM columns with crossings, make signoff from a clean checkout
====================================================================================

We cloned the repository at commit b972463 into an empty folder and ran ``make signoff
NUM_CORES=8 JOBS=8`` with an empty HOME. The commit holds the flow of trials 26 to 28
(``trial-21-29.rst``): SRAMs stacked 5.28 um apart with no rows between them, each column centred
in the core under a register band notched round its top, clock gates copied for registers on the
far side of a column, SRAM clock taps no later than the latest register, lanes held under the
insertion limit at the tree and by the lane trim, the hold repair after the tree keeping 15 ps of
setup, and the global-route hold repair leaving the input ports alone. Its final DEF is the same,
byte for byte, as trial-28's. Synthesis to GDS took about 65 minutes beside trial-28's sign-off run.

An earlier clean build, clean-22 from commit 6b12168, was stopped during detailed routing, because
its global route equalled trial-27's, which then missed setup and the insertion limit once routed.

Verdict
-------

The commit still held release 1.1's views and pending list, so the run inside ``make signoff`` gave::

    SIGNOFF FAIL bowfin_sfa (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: lock,
    frozen, antenna, levels, faults

``rebuilt`` failed on the views, and ``clocks`` failed only on the pending row of the TT clock slew,
which had nothing left to hold. We then copied the built LEF and Liberty into the repository with the new pending list
and ran the sign-off command once more on the same build with ``--record``, which wrote
``runs/signoff.csv`` (``record`` writes the figures there instead of comparing them)::

    SIGNOFF PASS bowfin_sfa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-19 (release 1.1)
     - clean-23 (release 1.2)
   * - setup, func, SS / FF
     - +10.0 / +19.2 ps
     - +10.3 / +18.8 ps
   * - hold, func, SS / FF
     - +11.6 / +2.1 ps
     - +13.0 / +5.9 ps
   * - hold, shift, SS / FF
     - +5.0 / +2.1 ps
     - +0.9 / +2.7 ps
   * - clock-pin slew at TT, sign-off command
     - 60.2 ps on 2 flops (open)
     - 28.5 ps
   * - clock-pin slew at TT, own report (func / shift)
     - 62.7 ps, 6 pins over 60 ps
     - 37.1 / 41.5 ps
   * - core_clk skew, SS / FF (own)
     - 90.4 / 69.2 ps
     - 70.8 / 46.4 ps
   * - insertion, SS / FF (own)
     - 334.2 / 219.9 ps
     - 346.8 / 221.9 ps
   * - lane-to-lane forwarded clocks
     - 3.1 ps
     - 3.1 ps
   * - lane windows, SS
     - -18.4 to +18.3 ps
     - -17.0 to +19.7 ps
   * - port registers against the mean, SS / FF (own)
     - 17.3 ps
     - 25.6 ps (2 registers over 25) / 19.8 ps
   * - SRAM clock pins against their registers (own)
     - 32.8 ps
     - 39.2 ps
   * - clock nets across a column, not the flow's own
     - 167
     - 55
   * - signal slew
     - 273 ps
     - 289 ps
   * - IR drop, VDD / VSS
     - 2.15 / 1.57%
     - 2.03 / 1.41%
   * - SLVT share
     - 13.9%
     - 14.1%
   * - placed cells, utilization
     - 56,512, 63.9%
     - 56,610, 64.1%
   * - wire
     - 307 mm
     - 305 mm

Scan shift (4,441 bits through 16 chains), the four-state run, the cell mix, the view ports and the
lane table passed. The own clock report failed on two rules, which stand in ``signoff/pending``:

::

    FIGURE port_register_offset_SS_ps 25.6
      MISS 2 port registers beyond +-25 ps of the mean, worst +25.6 ps
    FIGURE column_crossing_clock_nets_SS 55
      MISS 55 clock nets cross an SRAM column outside the designed trunks, worst clknet_leaf_88_core_clock, 31.5 um for 16.3 um of span

The two registers are beam 7's ``desc_port_valid`` and ``desc_ready``, on one leaf in the channel.
The sign-off command reads them 24.9 ps from its own mean, within its bar of 47 ps. Because the own
scripts do not all pass, the release is not signed off and ``signoff run --release`` was not run.

Pictures
--------

Final placement, registers by unit, and the routed layout:

.. image:: clean-23-final.png
   :width: 280

.. image:: clean-23-routed.png
   :width: 280

Beam 4's prefetch buffer 3, whose gated tree crossed column A in clean-16 (``clean-16-clock-crossing.png``),
now has a copy of its clock gate on the far side, and neither tree crosses the column. The picture
shows the window 20 to 75 um by 0 to 75 um::

    klayout -z -rd def_file=build/flow/final/bowfin_sfa.def -rd window="20 0 75 75" \
      -rd nets="*g_beam??4??.u_queue.g_buffer??3??.slot_clk* *g_beam?4?.u_queue.g_buffer?3?.slot_clk*" \
      -rd png=PICTURE -r flow/scripts/clock_route_picture.py

.. image:: clean-23-clock-crossing.png
   :width: 280

Not run: ``signoff run --release``, and a rebuild from a clean checkout of the commit that holds
clean-23's views (release 1.1 had one, clean-21).
