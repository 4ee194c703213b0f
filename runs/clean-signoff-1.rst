clean-signoff-1: make signoff from an empty build
=================================================

We ran ``make signoff`` at commit a8dbf3c from an empty ``build/``, at the pinned 8 threads, from 14:01 to 15:38
(97 minutes of wall time). Both levels were built to GDS, the partition's sign-off ran beside the top's flow, and
the top's sign-off and the project's own checks followed. Neither level passes. Every own check passes except flat
timing, which misses one item by 14 ps.

Stages and wall time
--------------------

From each level's ``reports/runtime.txt``:

==================  ==========  ==========
Stage               correlator  sync_bank
==================  ==========  ==========
1_synth             4 s         5 s
2_floorplan         1 s         2 s
2_pdn               1 s         7 s
3_global_place      36 s        141 s
3_place             7 s         18 s
4_cts               20 s        123 s
5_1_global_route    29 s        96 s
5_2_route           433 s       1,378 s
6_final             27 s        84 s
views               14 s        (none)
7_eco_edit          (none)      109 s
7_eco_route         (none)      1,164 s, 2 sessions
GDS                 3 s         9 s
sign-off            about 6 min about 27 min
==================  ==========  ==========

Figures
-------

==========  ============  ========  ========  ========  ========  =========  =======================  ===============
Level       Stage         WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC        Cells, area              IR VDD / VSS
==========  ============  ========  ========  ========  ========  =========  =======================  ===============
correlator  sign-off      +0.501    0         +0.099    0         0 (drc)    258,090 um2 of cells     0.019% / 0.019%
sync_bank   after ECO     -0.136    -0.427    +0.121    0         0 (router) 21,262 cells at GR       (flow)
sync_bank   sign-off      -0.130    -0.401    +0.120    0         0 (drc)    207,000 um2 of cells     0.995% / 0.983%
==========  ============  ========  ========  ========  ========  =========  =======================  ===============

Power at the workload is 24.19 mW for each partition and 136.39 mW for the top with its four partitions and four
SRAMs (sign-off, activity from the bench's workload run without cell delays).

The tool's verdict lines::

    FAIL  electrical   12 of 13 items passed, 63 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    SIGNOFF FAIL correlator (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, macros, rebuilt, levels, faults

    FAIL  electrical   17 of 19 items passed, 350 s
            fail slew/func/ss_100C_1v60: 12 pins over; worst eco_repeater_2/A 1.673 ns (at most 1.5), u_rewind_engine/_1217_/Y 1.673 ns (at most 1.5)
    FAIL  slack        41 of 42 items passed, 350 s
            fail setup/func/ss_100C_1v60: -0.13035 ns (at least 0), rwd_ready to u_rewind_engine/_1722_/D; 4 of 9545 endpoints miss, by 0.4009 ns in all
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL sync_bank (not signed off): 27 passed; failed: slack, electrical, levels; not applicable: lock, frozen, rebuilt, faults

Own checks: ``xcheck`` passes, ``scan-check`` passes on both levels (4 chains of 1,664 to 1,665 flops in the
partition, 29,411 flops on 18 chains with the partitions'), ``clock-report`` passes at ss and ff, ``ir-sum`` passes
(VDD 1.014%, VSS 1.002% of the 3% limit). ``flat-timing`` passes 47 of 48 items: every partition port budget passes
at all four placements in both modes and corners, with the worst result hold margin +0.055 ns at ss
(``u_correlator_2/res_tag[2]``) and the worst result setup margin +0.710 ns (``u_correlator_3/res_tag[14]``).
It fails ``setup/func/ss_100C_1v60`` at -0.014 ns.

Causes
------

The partition misses only ``port_buffers``. The route stage's antenna repair put 33 diodes on the net between the
``scan_in[0]`` pin and its port buffer (9 on ``scan_in[1]``), and the check counts a diode there as logic ahead of
the buffer. That many diodes point to a long net between pin and buffer; where the buffer stands was not measured
in this session. A likely fix is to hold each input's port buffer beside its pin during placement, so that the net
needs no diode. It was not built.

The top misses setup on the ``rwd_ready`` input into the rewind engine. The input's 6.7 ns budget counts from the
leaf clock of ``u_island_1``, and the path then runs through eight gates of the rewind engine and an ECO repeater
that drives 19 loads (424 fF). The same net's repeater ``eco_repeater_2`` is driven by ``u_rewind_engine/_1217_``
(an o21ai) and breaks the slew limit at 1.673 ns. Round G of sync_bank-eco-1 passed sign-off with a worst setup
slack of +0.080 ns. The ECO stage's own timing after its edits (-0.136 ns at ss, 12 slew violations) already shows
both misses, so they can be judged on its database before another sign-off run. Why the rebuilt top places this
path worse than round G's build was not traced.

The ECO needed two route sessions. The first stopped with DRT-1231 on ``u_island_2/u_resampler/_759_/RESET_B`` (an
``sdfrtp_1`` reset pin, on another instance than in sync_bank-eco-1), and 54 nets on ``sdfrtp_1/RESET_B`` lost their
wires before the second session routed clean.

Not run
-------

``signoff run --release`` was not run, since neither level passes. The bus plan script and the per-hypothesis
latency lines landed after this run and were not run on its database as part of ``make signoff``.
