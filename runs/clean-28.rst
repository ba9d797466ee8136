Clean-28: release 1.3
=====================

Clean-28 is ``make signoff NUM_CORES=8 JOBS=8`` from a clean checkout of commit dce828e, with an
empty HOME. It built release 1.2 from synthesis to GDS, ran the sign-off command and the own scripts
on it, then built ECO 1 on release 1.2's final database (the plan, ECO 1), and ran the sign-off
command on the ECO's configuration and the own scripts on the ECO's final database.
``signoff run --release`` followed on both builds.

Release 1.2
-----------

Every database from the floorplan to the final one, and the final DEF, is byte for byte clean-24's
(MD5 of the 19 databases and the DEF compared with clean-24's build):

::

  ad6937db720398536407ac8f68a46fb2  2_1_floorplan.odb
  4774946f0a627a4ce43538406babd5d1  2_2_macros.odb
  5db43d60d4c16b117e7f2df7a43a2956  2_3_scan.odb
  63013f190722c792db1950d3126aaa79  2_4_pins.odb
  b142609ed7debdee9de3f61da4ebc43a  2_5_pdn.odb
  93eb6c11f0929f9617efb6a6401543b3  3_1_global_place.odb
  95e10ac1f25608b1cbe9529d83351d04  3_2_repaired.odb
  5624202cb5a1e668f1b0012764f96d02  3_3_place.odb
  f935623e2acca82a437970bc5ac65782  3_4_scan_chains.odb
  72665383e33f9e5dfb4bb704a5fda7b7  4_1_cts.odb
  76d7327c2b525578a9bc3910a964b17c  4_2_forward.odb
  c9d2e11b76c47ff0cba8ecba30779e74  4_3_clock_repair.odb
  c09391826fb491a3238235d0d795b62c  4_4_hold.odb
  191e2c198069e653e044e5456266bc5c  4_5_shift_hold.odb
  68e3b42faebddce4e1be74bcfd1e510a  5_1_global_route.odb
  0f6f67d19b03e7b6ad50bde6377b5a9d  5_2_route.odb
  c0a883324eb2cfc6de9a26c707a3098b  5_3_hold_eco.odb
  2619c4e795f4ead97bcefd81224984bc  6_1_fill.odb
  65637333a0811556f619ce9e1786411f  final/bowfin_sfa.odb
  835316f3551632bcc56649a5f548755d  final/bowfin_sfa.def

::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bowfin_sfa: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The own scripts passed as in clean-27.

ECO 1
-----

The ECO's stages gave the same cells, nets and slacks as trial-42, and its final database and DEF
are byte for byte trial-42's (``runs/trial-42.rst`` has the cause-and-fix account, the layer table
and the lane table):

::

  29c5d1c166f9766ef6bc8fb3074748c9  build/eco/final/bowfin_sfa.odb
  89fd17b413752f563e028a5aef7ab381  build/eco/final/bowfin_sfa.def
  ec7b7e2c2e31627fcf0f4b7e20bc3c1a  build/eco/eco_routed.odb

::

  cones: 597 changed pins, 2 new registers, 1915 cells, 616 leaf nets
  eco: 1917 cells added, 1554 removed, 2531 nets of the new cones
  eco: legalization moved the new cells by 0.5 um at the median and 4.6 um at most
  eco: changed pins on global routes, slow max worst slack 241.55 ps
  eco: changed pins on global routes, fast min worst slack 29.46 ps
  eco_finish: delay cell at u_scheduler.g_beam[4].queue_index[6]$_DFF_P_/SI, hold slack -2.01 ps before
  eco_finish: final, worst slack in ps from extracted parasitics
    func  SS  setup    12.00 (0 failing)  hold   11.58 (0 failing)
    func  FF  setup    18.99 (0 failing)  hold    4.32 (0 failing)
    shift SS  setup   877.14 (0 failing)  hold   12.55 (0 failing)
    shift FF  setup   928.87 (0 failing)  hold    4.85 (0 failing)

::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bowfin_sfa_eco1: 30 passed; not applicable: lock, antenna, levels, faults

Own scripts on the ECO's database:

::

  clock_report: PASS at SS   (insertion 340.2 ps, skew 68.7 ps, port registers 20.3 ps, SRAM pins 32.4 ps)
  clock_report: PASS at FF   (insertion 210.6 ps, skew 44.4 ps, port registers 15.2 ps, SRAM pins 23.7 ps)
  clock_report: PASS at TT   (clock-tree pin slew 43.7 ps, both modes)
  lane_table: PASS, every lane within +-35 ps at SS and FF
  cell_mix: PASS, SLVT share 14.00% within 28%
  SCAN PASS: 4439 bits through 16 chains in 1082 shift cycles
  FOUR-STATE PASS: control outputs known in every cycle for 3000 core_clk cycles after reset
  view_ports: PASS, 4 views match the ports of bowfin_sfa

Release runs
------------

::

  signoff run signoff/bowfin_sfa.toml --release:      SIGNOFF PASS bowfin_sfa: 29 passed
  signoff run signoff/bowfin_sfa_eco1.toml --release: SIGNOFF PASS bowfin_sfa_eco1: 30 passed
    mutants 93.333 % (at least 85), 28 of 30 caught by the design's own bench
    (survivors 13 and 23, as release 1.2); coverage 100% of lines and branches

The whole ``make signoff`` took 2 h 21 min on 8 threads with 11.7 GB at most, and left the checkout
unchanged (the lane tables were written again as committed). The committed views under
``views/eco1/`` and its lane table, from trial-42, were rebuilt unchanged.
