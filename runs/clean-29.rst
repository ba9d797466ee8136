Clean-29: release 1.4
=====================

Clean-29 is ``make signoff NUM_CORES=8 JOBS=8`` from a clean checkout of commit 6554ea6, with an
empty HOME. It built release 1.2 from synthesis to GDS and its clock reports, then ran release 1.2's
sign-off command and own scripts beside ECO 1's stages on release 1.2's final database (the plan,
ECO 1). Once ECO 1's database was built, ECO 1's sign-off command and own scripts ran beside ECO 2's
stages on ECO 1's final database (the plan, ECO 2), and then ECO 2's sign-off command and own
scripts. This is the first run of ``make signoff`` in that order. ``signoff run --release`` followed
on all three configurations, in the same checkout and with the same empty HOME.

The whole ``make signoff`` took 3 h 31 min (06:24 to 09:55) with 11.7 GB at most, exited 0, and left
the checkout unchanged: the three lane tables were written again as committed. The three sets of
views built under ``build/`` (LEF and Liberty at SS, TT and FF) are byte for byte the committed
ones in ``views/``, ``views/eco1/`` and ``views/eco2/``. With both branches at 8 threads the load
reached 15 on the machine's 15 cores for most of the ECO phase.

Release 1.2
-----------

Every database from the floorplan (``2_1_floorplan.odb``) to the final one, and the final DEF, is
byte for byte clean-24's, with the same 19 MD5 sums as listed in ``clean-28.rst``. The last two:

::

  65637333a0811556f619ce9e1786411f  build/flow/final/bowfin_sfa.odb
  835316f3551632bcc56649a5f548755d  build/flow/final/bowfin_sfa.def

::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bowfin_sfa: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Own scripts: clock report PASS at SS, FF and TT and in shift mode (skew 69.4 ps at SS, 44.7 ps at
FF; port registers 20.2 and 15.3 ps), lane table PASS, cell mix PASS (SLVT 14.05%), ``SCAN PASS:
4441 bits through 16 chains``, ``FOUR-STATE PASS``, view ports PASS: clean-24's figures.

ECO 1
-----

ECO 1's stages gave clean-28's lines (597 changed pins, 1,917 cells added, 1,554 removed, one hold
buffer in the finishing stage) and its databases are byte for byte clean-28's:

::

  29c5d1c166f9766ef6bc8fb3074748c9  build/eco/final/bowfin_sfa.odb
  89fd17b413752f563e028a5aef7ab381  build/eco/final/bowfin_sfa.def
  ec7b7e2c2e31627fcf0f4b7e20bc3c1a  build/eco/eco_routed.odb

::

  PASS  frozen       7 of 7 items passed, 339 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bowfin_sfa_eco1: 30 passed; not applicable: lock, antenna, levels, faults

Own scripts: every one passed with clean-28's figures (skew 68.7 / 44.4 ps, port registers 20.3 /
15.2 ps, SRAM pins 32.4 ps, SLVT 14.00%, ``SCAN PASS: 4439 bits``).

ECO 2
-----

ECO 2's stages printed trial-43's lines, and its databases are byte for byte trial-43's
(``trial-43.rst`` has the account of the ECO and its layer table). The picture, drawn from trial-43's
final database, is therefore the picture of this one:

.. image:: trial-43-eco-cells.png
   :width: 280
   :alt: ECO 2's cells in red on release 1.3's layout, trial-43 (clean-29's database is the same)

::

  28614ccd73441a6ee5b7fc3d533fa4f6  build/eco2/final/bowfin_sfa.odb
  766904552366465092ea3e54205eb15c  build/eco2/final/bowfin_sfa.def
  60bd47db769ab13a8f7df1c0a134845e  build/eco2/eco_routed.odb

::

  cones: 488 changed pins, 16 new registers, 2541 cells, 976 leaf nets
  eco: 8 copies of changed clock gates take their gate's new enable
  eco: 2557 cells added, 1147 removed, 3517 nets of the new cones
  eco_finish: 0 hold buffers, 0 nets routed again
  eco_finish: final, worst slack in ps from extracted parasitics
    func  SS  setup    12.00 (0 failing)  hold   11.58 (0 failing)
    func  FF  setup    18.99 (0 failing)  hold    4.32 (0 failing)
    shift SS  setup   877.67 (0 failing)  hold   14.51 (0 failing)
    shift FF  setup   929.08 (0 failing)  hold    5.18 (0 failing)

::

  PASS  frozen       7 of 7 items passed, 176 s
        note: placement: frozen.except allows 1147 changes
        note: clock_tree: frozen.except allows 16 changes
  PASS  bench        17 of 17 items passed, 1162 s
  PASS  coverage     3 of 3 items passed, 1445 s
  PASS  mutants      2 of 2 items passed, 2161 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: survivor 24 (all): ... 'slot_data & playing_symbols & ~ended' stuck at 1, in the logic
          of g_beam[4].u_queue.take_upper
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bowfin_sfa_eco2: 30 passed; not applicable: lock, antenna, levels, faults

The record check compared the run's figures with the rows that trial-43 recorded in
``runs/signoff.csv`` (setup slack 12.0 ps, hold 3.4 ps, power 100.40 mW, 50,129 synthesized cells,
cell area 9,514.7 um2). Own scripts on ECO 2's final database:

::

  clock_report: PASS at SS   (insertion 340.2 ps, skew 69.9 ps, port registers 20.0 ps, SRAM pins 31.4 ps)
  clock_report: PASS at FF   (insertion 210.6 ps, skew 44.8 ps, port registers 15.1 ps, SRAM pins 23.2 ps)
  clock_report: PASS at TT   (both modes)
  lane_table: PASS, every lane within +-35 ps at SS and FF
  cell_mix: PASS, SLVT share 14.54% within 28%
  SCAN PASS: 4455 bits through 16 chains in 1084 shift cycles
  FOUR-STATE PASS: control outputs known in every cycle for 3000 core_clk cycles after reset
  view_ports: PASS, 4 views match the ports of bowfin_sfa

Release runs
------------

::

  signoff run signoff/bowfin_sfa.toml --release -j 4:      SIGNOFF PASS bowfin_sfa: 29 passed
  signoff run signoff/bowfin_sfa_eco1.toml --release -j 6: SIGNOFF PASS bowfin_sfa_eco1: 30 passed
  signoff run signoff/bowfin_sfa_eco2.toml --release -j 8: SIGNOFF PASS bowfin_sfa_eco2: 30 passed
    mutants 93.3% (at least 85), 28 of 30 caught by the design's own bench
    (survivors 13 and 24, release 1.2's two); coverage 100% of lines and branches
    record 20 of 20, compared with the rows that trial-43 recorded

The release runs took 38 min (release 1.2), 36 min (ECO 1) and 31 min (ECO 2). Those of release
1.2 and ECO 1 ran beside the ECO stages and sign-off runs of the next
configuration, with fewer threads to keep the machine's cores from being oversubscribed.

What was not run
----------------

The lock check is not applicable in a clean checkout outside the project's work area; it is
compared in the work area (``signoff lock``: LOCK PASS at 6554ea6) and by CI. The sign-off command's
deck ran on 41 of the die's 204 windows in each configuration, its rule for dies of this size.
