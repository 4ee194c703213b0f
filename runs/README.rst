Runs
====

One row for each run that decided something. Setup figures are at ss_100C_1v60 and hold figures at ff_n40C_1v95;
before routing they rest on estimates, after it on parasitics extracted with the kit's calibre rules. The SRAMs'
timing is their typical view with a 10% derate, so every top-level figure that includes them is an estimate. The
records named in the first column give the cause and the fix.

==================  ==========  =============  ========  ========  ========  ========  ==========  =============================
Run                 Level       Stage reached  WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC count   Area, utilisation
==================  ==========  =============  ========  ========  ========  ========  ==========  =============================
correlator-place-1  correlator  placement      +0.583    0         (ideal)   0         not run     14,143 cells + 5,096 taps,
                                                                                                   701.0 x 571.2 um, 49.7%
sync_bank-place-1   sync_bank   placement      -0.836    -11.023   (ideal)   0         not run     16,006 cells + 47,727 taps,
                                                                                                   5,066.0 x 1,286.6 um, 46.3%
correlator-place-2  correlator  placement      +0.528    0         (ideal)   0         not run     14,308 cells + 6,352 taps,
                                                                                                   771.9 x 633.8 um, 50.0%, scan
correlator-cts-1    correlator  clock tree     +0.085    0         +0.107    not run   not run     16,208 cells, 56.1%
correlator-route-4  correlator  GDS            +0.542    0         +0.097    0         1 (npc.2)   16,416 cells, 56.2%
correlator-route-5  correlator  GDS            +0.554    0         +0.097    0         3 (npc.2)   16,395 cells, 56.2%
correlator-final-1  correlator  sign-off pass  +0.556    0         +0.095    0         0           16,395 cells, 56.2%
sync_bank-cts-3     sync_bank   clock tree     -0.169    -1.048    +0.113    not run   not run     17,061 cells, 46.5%
sync_bank-route-1   sync_bank   GDS            -0.463 *  -6.8 *    -0.525 *  0         see record  21,236 cells, 46.6%
sync_bank-route-2   sync_bank   final          -0.608    -1.391    +0.049    0         0 (router)  21,299 cells, 46.7%
sync_bank-eco-1 C   sync_bank   sign-off       +0.022 *  0         +0.115 *  0         0 (drc)     see record
sync_bank-eco-1 E   sync_bank   sign-off open  +0.085 *  0         +0.115 *  0         0 (drc)     204,020 um2 of cells
sync_bank-eco-1 F   sync_bank   sign-off open  +0.071 *  0         +0.115 *  0         0 (drc)     204,450 um2 of cells
sync_bank-eco-1 G   sync_bank   sign-off pass  +0.080 *  0         +0.113 *  0         0 (drc)     204,870 um2 of cells
sync_bank-eco-1 H   sync_bank   ECO (trial)    -0.017    -0.017    +0.114    0         0 (router)  not landed, see record
clean-signoff-1     correlator  sign-off fail  +0.501 *  0         +0.099 *  0         0 (drc)     258,090 um2 of cells, a8dbf3c
clean-signoff-1     sync_bank   sign-off fail  -0.130 *  -0.401 *  +0.120 *  0         0 (drc)     207,000 um2 of cells, a8dbf3c
clean-signoff-2     correlator  release pass   +0.533 *  0         +0.108 *  0         0 (drc)     258,504 um2 of cells, 0f31708
clean-signoff-2     sync_bank   release pass   +0.195 *  0         +0.097 *  0         0 (drc)     207,565 um2 of cells, 0f31708
clean-signoff-3     correlator  views          +0.532    0         +0.108    0         0 (router)  as clean-signoff-2, 2f1a1b8
clean-signoff-3     sync_bank   route (fail)   -0.218    -7.925    +0.065    0         not run     198,164 um2 of cells, 2f1a1b8
clean-signoff-4     correlator  sign-off pass  +0.534    0         +0.109    0         0 (router)  258,502 um2 of cells, 4eb0321
clean-signoff-4     sync_bank   ECO (fail)     -0.306    -0.660    -0.110    0         0 (router)  201,511 um2 of cells, 4eb0321
clean-signoff-5     correlator  sign-off pass  +0.534 *  0         +0.109 *  0         0 (drc)     258,502 um2 of cells, 30f52da
clean-signoff-5     sync_bank   sign-off fail  -0.387 *  -2.472 *  +0.111 *  0         0 (drc)     205,470 um2 of cells, 30f52da
clean-signoff-6     correlator  sign-off pass  +0.535 *  0         +0.109 *  0         0 (drc)     258,502 um2 of cells, c7c5cb7
clean-signoff-6     sync_bank   sign-off fail  -0.357 *  -2.491 *  +0.076 *  0         4 (drc)     204,680 um2 of cells, c7c5cb7
clean-signoff-7     correlator  sign-off pass  +0.535 *  0         +0.109 *  0         0 (drc)     258,502 um2 of cells, 16ad9e1
clean-signoff-7     sync_bank   sign-off pass  +0.160 *  0 *       +0.073 *  0         0 (drc)     204,430 um2 of cells, 16ad9e1
clean-signoff-8     correlator  sign-off pass  +0.535 *  0         +0.109 *  0         0 (drc)     258,502 um2 of cells, 804b08f
clean-signoff-8     sync_bank   sign-off pass  +0.164 *  0 *       +0.072 *  0         0 (drc)     204,450 um2 of cells, 804b08f
clean-signoff-9     correlator  sign-off fail  +0.566 *  0         +0.110 *  0         0 (drc)     264,030 um2 of cells, 499d3d3
clean-signoff-9     sync_bank   route          -0.689    -3.700    +0.128    0         not run     spare groups, stopped
clean-signoff-10    sync_bank   placement      (none)    (none)    (none)    not run   not run     spare groups, stopped
clean-signoff-11    correlator  sign-off open  +0.507 *  0         +0.115 *  0         0 (drc)     263,717 um2 of cells, 757730a
clean-signoff-11    sync_bank   sign-off open  +0.141 *  0 *       +0.045 *  0         0 (drc)     210,509 um2 of cells, 757730a
clean-signoff-12    correlator  sign-off open  +0.439 *  0         +0.102 *  0         not run     260,950 um2 of cells, aa8f8b0
clean-signoff-12    sync_bank   sign-off fail  -0.333 *  -9.783 *  +0.024    0         not run     clock balance, stopped
clean-signoff-13    correlator  release pass   +0.507 *  0         +0.115 *  0         0 (drc)     263,717 um2 of cells, 8a772bd
clean-signoff-13    sync_bank   release pass   +0.141 *  0 *       +0.104 *  0         0 (drc)     210,519 um2 of cells, 8a772bd
clean-signoff-14    correlator  sign-off pass  +0.439 *  0         +0.102 *  0         0 (drc)     260,947 um2 of cells, 522b31a
clean-signoff-14    sync_bank   sign-off fail  +0.179 *  0 *       +0.093 *  0         0 (drc)     211,527 um2 of cells, 522b31a
clean-signoff-14 E  sync_bank   ECO (trial)    +0.241    0         -0.185    0         0 (router)  slew split rule, bbb03e1
clean-signoff-15    correlator  sign-off pass  +0.438 *  0         +0.103 *  0         0 (drc)     260,949 um2 of cells, 31d4080
clean-signoff-15    sync_bank   sign-off fail  -0.213 *  -0.719 *  -0.018 *  -0.018 *  0 (drc)     212,419 um2 of cells, 31d4080
clean-signoff-16    correlator  sign-off pass  +0.438 *  0         +0.103 *  0         0 (drc)     260,949 um2 of cells, 9de8d7f
clean-signoff-16    sync_bank   sign-off fail  -0.054 *  -0.054 *  +0.042 *  0         0 (drc)     212,381 um2 of cells, 9de8d7f
clean-signoff-17    correlator  sign-off pass  +0.438 *  0         +0.103 *  0         0 (drc)     260,949 um2 of cells, 5f17722
clean-signoff-17    sync_bank   sign-off fail  -2.363 *  -6.464    +0.090 *  0         0 (drc)     211,884 um2 of cells, 5f17722
clean-signoff-18    correlator  sign-off pass  +0.436 *  0         +0.103 *  0         0 (drc)     260,947 um2 of cells, 5f17722
clean-signoff-18    sync_bank   sign-off fail  +0.172 *  0 *       +0.052 *  0         0 (drc)     212,506 um2 of cells, 5f17722
clean-signoff-19    sync_bank   route          (none)    (none)    (none)    0         not run     9c0f9dc, stopped
clean-signoff-20    correlator  sign-off pass  +0.439 *  0         +0.102 *  0         0 (drc)     260,947 um2 of cells, f917bdf
clean-signoff-20    sync_bank   sign-off fail  +0.291 *  0 *       +0.061 *  0         0 (drc)     212,568 um2 of cells, f917bdf
clean-signoff-20 E  sync_bank   sign-off pass  +0.291 *  0 *       +0.063 *  0         0 (drc)     212,586 um2, 4th ECO round (copy)
clean-signoff-21    correlator  sign-off pass  +0.527 *  0         +0.112 *  0         0 (drc)     263,720 um2 of cells, 4d0fb1c
clean-signoff-21    sync_bank   sign-off fail  -0.100 *  -0.260 *  +0.066 *  0         0 (drc)     210,920 um2 of cells, 4d0fb1c
clean-signoff-22    sync_bank   ECO            -0.362    -1.340    +0.105    0         0 (router)  4d0fb1c, 6 threads, stopped
clean-signoff-23    correlator  sign-off pass  +0.527 *  0         +0.112 *  0         0 (drc)     263,720 um2 of cells, cf7670b
clean-signoff-23    sync_bank   sign-off fail  +0.031 *  0         +0.022 *  0         0 (drc)     215,590 um2 of cells, cf7670b
clean-signoff-24    correlator  release pass   +0.527 *  0         +0.112 *  0         0 (drc)     263,720 um2 of cells, 6d691c9
clean-signoff-24    sync_bank   ECO (round 2)  -0.346    -0.346    +0.036    0         0 (router)  52190da, stopped, see record
clean-signoff-24    sync_bank   release pass   +0.200 *  0         +0.092 *  0         0 (drc)     214,296 um2 of cells, e3a7d2f
clean-signoff-25    correlator  sign-off pass  +0.507 *  0         +0.115 *  0         0 (drc)     263,720 um2 of cells, 46dfa51
clean-signoff-25    sync_bank   global route   -0.692    -7.628    +0.133    0         not run     46dfa51, stopped, see record
clean-signoff-25    sync_bank   global route   -0.421    -1.817    -0.039    0         not run     7d9ba6e, stopped
clean-signoff-25    sync_bank   ECO (round 2)  -0.616    -1.036    -0.004    0         0 (router)  b9cf4f3, round 3 stopped
clean-signoff-25    sync_bank   sign-off fail  -0.001 *  -0.001 *  +0.086 *  0         0 (drc)     2.142e5 um2 of cells, 5947df4
clean-signoff-26    correlator  sign-off pass  +0.527 *  0         +0.112 *  0         0 (drc)     88abc11
clean-signoff-26    sync_bank   sign-off fail  +0.162    0         (record)  0         not read    88abc11, ECO's count at ss
clean-signoff-27    correlator  sign-off pass  +0.507 *  0         +0.115 *  0         0 (drc)     263,720 um2 of cells, 694c18f
clean-signoff-27    sync_bank   sign-off fail  +0.177    0         +0.052    0         not run     694c18f, ECO's count, stopped
clean-signoff-27    sync_bank   sign-off fail  +0.174 *  0         +0.074 *  0         0 (drc)     214,107 um2 of cells, 5a2a759
clean-signoff-27    correlator  release pass   +0.507 *  0         +0.115 *  0         0 (drc)     263,717 um2 of cells, 89119a1
clean-signoff-27    sync_bank   release pass   +0.174 *  0         +0.074 *  0         0 (drc)     214,107 um2 of cells, 89119a1
clean-signoff-28    correlator  sign-off pass  +0.527 *  0         +0.112 *  0         0 (drc)     263,720 um2 of cells, 2ef16bf
clean-signoff-28    sync_bank   global route   +0.225    0         +0.115    fail      not run     2ef16bf, at the tree; GRT-0232
clean-signoff-28 b  sync_bank   sign-off fail  +0.275 *  0         +0.063 *  0         not run     219,490 um2 of cells, 1fa2861
clean-signoff-28 b  correlator  sign-off pass  +0.507 *  0         +0.115 *  0         0 (drc)     263,717 um2 of cells, 1fa2861
clean-signoff-28 b  sync_bank   sign-off fail  +0.275 *  0         +0.063 *  0         0 (drc)     219,494 um2 of cells, 7117f5d
clean-signoff-28 b  correlator  release pass   +0.507 *  0         +0.115 *  0         0 (drc)     263,717 um2 of cells, 62de8d2
clean-signoff-28 b  sync_bank   release pass   +0.275 *  0         +0.063 *  0         0 (drc)     219,494 um2 of cells, 62de8d2
clean-signoff-29    correlator  sign-off pass  +0.527 *  0         +0.112 *  0         0 (drc)     263,720 um2 of cells, 7117f5d
clean-signoff-29    sync_bank   final          -0.005    -0.005    -0.012    0         0 (router)  209,742 um2 of cells, 7117f5d
clean-signoff-29 p  sync_bank   final          -0.039    -0.052    -0.025    0         0 (router)  211,114 um2 of cells, 5f7a739
==================  ==========  =============  ========  ========  ========  ========  ==========  =============================

Figures marked * are sign-off's own. Those of sync_bank-route-1 come from a layout whose clock nets carried their
drivers' names, so that the SPEF lost part of the clock tree's parasitics; they say little about that layout (see the
record).

RTL freeze
----------

The RTL is frozen at commit 219dc13 (the rewind engine's distance register, the last change that a report called
for). The routed top of sync_bank-route-2 (its attempt D) is built from that RTL. Later RTL changes need a reason
from a report, a review or a failing test. At the utilisation targets the outlines are 771.88 x 633.76 um for the partition (50%) and
5,386.14 x 1,365.44 um for the top (46%, cells, partitions and SRAMs over the core).

Records
-------

- ``trial-synthesis.rst``: the choice of six bins.
- ``correlator-place-2.rst``: scan insertion and the larger outline.
- ``correlator-cts-1.rst``: the partition's clock tree and hold repair.
- ``correlator-route-1.rst``: global and detailed routing, runs 1 to 5.
- ``correlator-final-1.rst``: the routed partition's views and its sign-off.
- ``sync_bank-cts-1.rst``: the top's clock trunk and its balance.
- ``sync_bank-route-1.rst``: the first routed top, its naming fault and the balance measured on global routes.
- ``sync_bank-route-2.rst``: the rewind engine's distance register, the SRAM clock chains, the second routed top
  and its timing ECO.
- ``clean-signoff-1.rst``: the first ``make signoff`` from an empty build (commit a8dbf3c), failing on the
  partition's scan_in[0] port buffer and the top's rewind input path.
- ``sync_bank-eco-1.rst``: the timing ECO on the routed top in rounds A to G, the sign-off runs of C, E, F and
  G (G passes), and trial H on the partitions' output hold budget, not landed.
- ``clean-signoff-2.rst``: ``make signoff`` from an empty build (commit 0f31708), port buffers beside their pins
  and the two-round ECO; both levels then pass ``signoff run --release`` on that build, release 1.0.
- ``clean-signoff-3.rst``: the SRAM capture registers fixed beside their pins (commit 2f1a1b8); the top stopped in
  its route stage on diodes that found no site among decap cells.
- ``clean-signoff-4.rst``: with the rewind engine fix and room for diodes (commit 4eb0321); the partition signed off
  and the top stopped in its ECO on a resized capture register that was still fixed.
- ``clean-signoff-5.rst``: ``make signoff`` from an empty build (commit 30f52da) with the capture registers beside
  their pins and the rewind engine fix; the partition signs off, the top misses setup by 0.387 ns on the rewind port.
- ``clean-signoff-6.rst``: with the partitions' outputs timed at their budgets in the top's repair (commit c7c5cb7);
  every flat budget item passes, the top misses setup by 0.357 ns on the rewind port and has four met5 notches.
- ``clean-signoff-7.rst``: ``make signoff`` from an empty build (commit 16ad9e1); both levels sign off and every own
  check passes (flat-timing 48 of 48); ``signoff run --release`` passes on both levels at a83cbaa, release 1.1.

- ``clean-signoff-8.rst``: ``make signoff`` from an empty build (commit 804b08f) with the cut-wire rule of
  drt-1231-1; both levels sign off and every own check passes.
- ``clean-signoff-9.rst``: ``make signoff`` from an empty build with the first spare groups (499d3d3) stopped in the
  top's route stage (a group placed outside the core, whose scan net took 33 diodes), and at d2c2071 in the top's
  global placement (a group start inside a partition).
- ``clean-signoff-11.rst``: ``make signoff`` from an empty build at 757730a with the spare groups; both levels pass
  every check but ``record`` (and the top's ``levels``), whose figures the spares moved, and flat timing misses hold
  by 0.002 ns at ff. It holds clean-signoff-12 too: the clock balance of aa8f8b0, which failed the top's sign-off and
  was taken out (754aaf6).
- Rebuild of clean-signoff-8: ``make signoff`` from an empty build at b9016e9 (release 1.2's flow), stopped during the
  top's sign-off once its databases were written. ``make clock-report`` run on them afterwards equals
  clean-signoff-8's (5.979 to 7.129 ns at ss), and ``make clock-split`` on its build gives the release 1.2 column of the
  specification's clock spread table and the trial databases of the clock balance.
- Release 1.3's first candidate: ``signoff run --release`` at commit 61e0951 on clean-signoff-11's build, after
  ``runs/signoff.csv`` was recorded from it: SIGNOFF PASS for ``correlator`` (29 passed) and ``sync_bank`` (31 passed). ``make
  handoff RUN_NAME=clean-signoff-11`` at 61e0951 in a clean checkout on the same build wrote every view of both
  levels, the top's abstract views in sessions of their own, and its port checks passed (128 signal ports in the
  partition, 242 at the top). Not checked: the top's LEF and Liberty views against the layout or flat timing, LVS of
  the supply netlists, the hand-off SPEF against sign-off's extraction.
- ``clean-signoff-13.rst``: ``make signoff`` from an empty build at 8a772bd, whose ECO repairs the hold of the
  ``core_clk`` inputs against the mean of every register of the block; both levels sign off and every own check
  passes (flat-timing 48 of 48). It holds clean-signoff-14 too: the partition's bins balanced and the scan enable's
  buffers upsized (522b31a, side branch), which failed the top's clock slew at tt, and an ECO trial on that build with
  a clock slew split rule (bbb03e1), which did not converge.
- Release 1.3: ``signoff run --release`` at commit 1466c84 on clean-signoff-13's build, after ``runs/signoff.csv``
  was recorded from it: SIGNOFF PASS for ``correlator`` (29 passed) and ``sync_bank`` (31 passed); tag ``v1.3``,
  moved there from 61e0951. ``make handoff RUN_NAME=clean-signoff-13`` at 1466c84 in a clean checkout on the same
  build wrote every view of both levels, and its port checks passed (128 signal ports in the partition, 242 at the
  top). Not checked: as for the first candidate above.
- ``clean-signoff-15.rst``: ``make signoff`` from an empty build at 31d4080 and 9de8d7f (branch ``leaves``, not on
  main): the top's clock leaves cut to a bounded extent, with tree-stage trials of the stock and explicit clustering.
  Both runs passed the partition; the top failed sign-off (clean-signoff-15: ``reg_clk``'s port load, port skew,
  ``scan_en`` setup, slew on a scan enable net; clean-signoff-16: clock slew at tt on a run buffer sized down for
  delay, and ``scan_en`` setup by 0.054 ns).
- ``clean-signoff-17.rst``: ``make signoff`` from an empty build at 5f17722 (8 and 6 threads), 9c0f9dc (stopped) and
  f917bdf (branch ``leaves2``, not on main): the partition's bins balanced and the top's slow clock leaves cut.
  Every run passed the partition; the top failed sign-off on gate clones of the ECO's third round
  (clean-signoff-17), on ``reg_clk``'s port net (clean-signoff-18), and on six scan enable pins at 1.552 ns of slew
  at ss (clean-signoff-20, every own check passing). A fourth ECO round on a copy of clean-signoff-20's database
  passed the top's sign-off (row E). The runs did not repeat exactly at a fixed thread count.
- ``clean-signoff-21.rst``: ``make signoff`` from an empty build after the RTL mends of the search restart, rewind,
  window and core reset faults, on a new machine (a check at release 1.3's commit gave its partition figures again).
  clean-signoff-21 and -22 (4d0fb1c, 8 and 6 threads, equal up to where -22 was stopped) failed the top's setup on
  ``rwd_ready`` by 0.0995 ns and clock slew at tt (157.9 ps); commit 6c4125a gives the rewind queue a fifth entry and
  cf7670b has the ECO split slow clock leaves. clean-signoff-23 (cf7670b) passed setup and hold and failed one pin's
  slew (1.625 ns), one spare flop's clock slew at tt (151.63 ps) and ``record`` (cell count and area over release
  1.3's recorded figures), all in ``signoff/pending``. A third ECO round on
  copies of -21's and -23's databases left setup at -0.820 and -0.185 ns.
- ``clean-signoff-24.rst``: ``make signoff`` from an empty build at 6d691c9, the top's ECO run again at 52190da,
  5e49e81 and e3a7d2f on the same final database (stamps kept every earlier stage). The ECO judges every clock
  leaf whatever its name, chains repeaters along long nets and gives ``rwd_req_ready`` a repeater chain of its own
  from the core reset's root, in up to three rounds; the spare placement counts cells left over macros. The
  partition signed off, and the top passed every check but ``record`` and two stale pending rows. Release 1.4:
  ``runs/signoff.csv`` recorded from the build, the rows removed, and ``signoff run --release`` at b335a26 on the
  same build passed both levels (partition 28 checks, top below); tag ``v1.4``. ``make handoff
  RUN_NAME=clean-signoff-24`` at b335a26 in a clean checkout on the same build wrote every view of both levels.
  Trials on copies: ECO rounds on clean-signoff-23's final database (52190da, three rounds) and the first round of
  649332a on this run's (-0.130 ns, reverted).
- ``clean-signoff-25.rst``: ``make signoff`` from an empty build after the islands' catch-up mend (fb18efa), restarted
  at 46dfa51 (spare groups at the nearest free point in any direction, after a reach stop), 7d9ba6e and b9cf4f3 (the
  catch-up's wait and the input select off the critical path, after global route missed by 0.692 and 0.421 ns) and
  5947df4 (no dont_touch on the output chains, after ODB-0372 in the ECO's third round; four rounds). The partition
  signed off; the top failed sign-off on ``rwd_req_ready`` setup (-0.0015 ns), ``core_clk`` port skew (0.597 ns),
  clock slew at tt (457 ps) and an LVS error on the partition's GDS from the run's absolute build folder, and flat
  timing failed setup by 0.186 ns.
- ``clean-signoff-26.rst``: the chains of the clock tree's lone sinks (7336f01), ``reg_clk``'s tap behind its entry
  buffer (88abc11) and their first sign-off on the machine of clean-signoff-25: the partition signed off; the top
  failed port skew of both clocks on the unbalanced chains and clock slew at tt, which 694c18f answers. Its build was
  lost with that machine, and its restart (c) was cut off.
- ``clean-signoff-27.rst``: ``make signoff`` from an empty build at 694c18f on a new machine, restarted from the
  top's ``6_final`` at 5a2a759 (a slow net inside a tap's clock tree gets a copy of its driver) after the top failed
  ``core_clk`` port skew by 6 ps. The partition signed off, and the top passed every check but ``record`` (release
  1.4's figures; excepted endpoints 12 against 14). Release 1.5: ``runs/signoff.csv`` recorded from the build and
  ``signoff run --release`` at 89119a1 on the same build passed both levels; tag ``v1.5``. ``make handoff RUN_NAME=clean-signoff-27`` at 89119a1 on the same build wrote every view of both levels.
- ``clean-signoff-28.rst``: the partition's LEF with antenna figures that hold in process order (inputs 0.06 um2 of
  gate, outputs no diffusion) and the top's buffers beside the partitions' inputs (2ef16bf), from an empty build. The
  partition signed off; the top's global route stopped with GRT-0232 after five rounds of antenna repair (3 h 26 min,
  4,282 diodes), two cells over capacity above partition 1's pins. With 1fa2861, run (b) routed the top and passed
  every check of its sign-off but ``record`` (cell area +2.5%), DRC left out. Its full sign-off at 7117f5d, DRC
  included, failed only ``record``. Release 1.6: ``runs/signoff.csv`` recorded from the build, the pending rows
  removed, and ``signoff run --release`` at 62de8d2 on the same build passed both levels (partition 29 checks, top
  31); tag ``v1.6``. ``make handoff RUN_NAME=clean-signoff-28`` at 62de8d2 on the same build wrote every view of both
  levels.
- ``clean-signoff-29.rst``: ``make signoff`` from an empty build at 7117f5d (release 1.6's flow). The partition
  signed off; the top's global route took 62 minutes, half of it in one reroute of antenna repair, and its
  ``6_final`` had no router marker and 5 antenna nets; the ECO had not ended when the session closed. Probe (row p):
  the global-route stage with antenna repair's reroutes bounded to 10 iterations (5f7a739) on the run's ``4_cts``
  took 10.6 minutes, and its route stage (by hand, 6 threads) ended with no router marker and 4 antenna nets; its
  ECO was stopped for time.
- ``drt-1231-1.rst``: the cause of the ECO's pin-access stops (DRT-1231), a wire cut on a pin at a worker line of
  the router's first pass, and the rule that routes such nets again (commit 804b08f).

- Partition mutants with its own bench: ``signoff run signoff/correlator.toml --only design,bench,coverage,mutants``
  with the files of commit d74ef1a catches all 50 drawn mutants, 102 and 108 among them, by ``tb/correlator_tb.sv``
  (README, "Not checked, and open"). The same run at 7934e25, before that bench, left 102 and 108.
- Hand-off at df95602: ``make handoff`` on a copy of clean-signoff-8's build wrote every view of both levels, the
  partition's unchanged, and its port checks passed (128 signal ports in the partition, 242 at the top).

Layout pictures: ``sync_bank.png`` shows the top of run clean-signoff-28 (b) (release 1.6) after its ECO
(``make placed-picture PICTURE_DB=build/sync_bank/7_eco.odb``), and ``correlator.png`` the partition's GDS of the same
build (``make picture PICTURE_GDS=build/correlator/6_final.gds``); ``sync_bank-clean-signoff-25.png`` and
``correlator-clean-signoff-25.png`` show the layout of run clean-signoff-25 (not signed off), made the same way;
``sync_bank-clean-signoff-5.png`` shows the top of run clean-signoff-5 after its ECO. The partitions of clean-signoff-5 and 6 were not pictured.
Release 1.5's pictures (run clean-signoff-27) are the same two files at tag ``v1.5``.
