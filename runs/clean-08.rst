Clean 08: make signoff from a clean checkout with the clean-06 fixes
===================================================================

We cloned the repository at the clean-06 fixes (commit "Flow fixes from clean-06", followed only by
a documentation commit) into an empty folder and ran ``make signoff NUM_CORES=8 JOBS=8`` with an
empty HOME, as for clean-06. Synthesis to GDS took 60 minutes, the sign-off command 15 minutes and
the own scripts about 20 minutes. The pending list was then brought up to date in the clone and the
sign-off command ran once more with ``--record`` on the same database, to write
``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF FAIL bowfin_sfa (not signed off): 25 passed; failed: slack, electrical, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

The electrical failures were only pending rows with nothing left under them (the slew at FF and the
scan_clk port buffer now pass), and ``record`` had no row yet. With the pending list brought up to
date, the run with ``--record`` on the same database gave::

    SIGNOFF OPEN bowfin_sfa (not signed off): 26 passed; open: slack;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The misses, all in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - clean-06
     - clean-08
     - cause
   * - setup/func/SS
     - +0.009 ps
     - -21.5 ps, 33 endpoints
     - the synchronized core reset reaches the event counters' clock-gate enables through seven
       placement buffers (arrival 1,093 ps); the margin was never there
   * - hold/func/FF
     - -0.85 ps, 1 endpoint
     - -5.4 ps, 6 endpoints
     - scan inputs in the prefetch buffers; the 10 ps repair margin at the placement estimate is
       partly lost in routing
   * - hold/shift/SS, FF
     - -51.4 ps, 233 endpoints
     - -9.9 ps, 2 endpoints (-7.8 ps, 8 at FF)
     - the transfer-to-pending paths are repaired now (991 shift-mode buffers); what is left are
       scan inputs behind ``scan_in[7]``, met at the estimate and missed routed
   * - slew at FF
     - 335 ps on 18 pins
     - within 320 ps
     - ``repair_design`` with 20% margins

Setup at FF, hold at SS and TT, the lane windows in every corner (setup +12.6 ps and hold +12.7 ps
at SS), IR drop (2.10% VDD, 1.51% VSS), the full deck run, LVS, equivalence, crossings, clocks,
gate-level simulation on both netlists from four starts, coverage (100%/100%) and mutants (28 of 30,
20 of 20) all passed. The layout has 67,342 placed cells at 66.0% utilization, 20.1% global-route
usage with no overflow and no detailed-route violation.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - insertion, worst sink or fwd_clk pin
     - 324.4 ps
     - 199.2 ps
     - 350 ps
   * - core_clk skew
     - 67.7 ps
     - 48.0 ps
     - 80 ps
   * - lane-to-lane spread
     - 6.0 ps
     - 3.3 ps
     - 150 ps
   * - port registers against their mean
     - 14.9 ps
     - 11.5 ps
     - 25 ps
   * - SRAM clock pins against their input registers
     - 33.7 ps
     - 26.8 ps
     - 40 ps
   * - clock-pin slew at TT
     - 57.0 ps (func), 72.6 ps (shift), missed in shift
     -
     - 60 ps

The lane table (``views/lane_timing.csv``) has every lane within ±17.8 ps at SS and ±11.4 ps at
FF. The SLVT share is 11.48%, the scan shift passed 4,435 bits through all 16 chains, and the
four-state run passed.

Open
----

* The reset fan-out into the counter clock gates needs a registered branch (an RTL change after
  freeze, to be listed in the plan) or a reset buffer tree built like a clock tree.
* A hold repair on the routed database, as a scripted ECO stage, should clear the few scan inputs
  at FF and in shift mode.
* The scan_clk wire from its port buffer at the east edge to the buffer beside the hclk mux needs a
  repeater (72.6 ps of slew at TT).

.. image:: clean-08-final.png
   :width: 45%

.. image:: clean-08-routed.png
   :width: 45%

Left, the final placement with registers coloured by unit (input blue, queue green, insertion and
lanes orange, scheduler red, AHB registers purple) and the SRAMs black. Right, M2 to M4 of the
routed layout.
