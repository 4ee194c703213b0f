Partition timing views against flat timing (run partition-views-1)
==================================================================

The question
------------

The top is signed off on the partition's Liberty views, and flat timing checks the partition's port budgets on
both levels' netlists and parasitics. The two disagreed by about half a nanosecond on the hold requirement at the
result outputs: the top's STA put it at 5.54 ns at the pin ``u_correlator_3/res_tag[1]``, flat timing at 6.06 ns
at the partition's output buffer behind that pin. We traced the difference term by term on the signed-off
databases: the top of sync_bank-eco-1, round G (``7_eco`` and its SPEFs), and the partition of correlator-final-1
(``6_final`` and its SPEFs).

What ran
--------

Scratch sessions outside the repository, one corner a session at ss_100C_1v60 and ff_n40C_1v95. The top on the
views as sign-off reads them: the kit's cells, the SRAM's view and ``correlator_CORNER.lib``, the top's netlist and
SPEF, ``constraints/sync_bank_func.sdc`` with the tree built, and ``report_checks -format full_clock_expanded``
through ``res_tag[1]``, ``res_tag[14]`` and ``res_valid`` of ``u_correlator_3`` and ``u_correlator_0``. The flat
design loaded as ``scripts/flat_design.tcl`` loads it, with the same constraints and the same reports through the
output buffer behind each pin. Then ``flat_timing.tcl`` and ``clock_report.tcl`` as they stand and with one line
changed (below), against the committed partition constraints, and views written by ``flow/stages/abstract.tcl``
before and after its change.

Cause
-----

Both tools agree on the capture side: the capture register ``u_winner_select/_3643_`` is clocked at 6.393 ns at
ss, with 0.050 ns of uncertainty and 0.198 ns of reconvergence credit in both. They part on the net between the
partition's output buffer and that register. Flat timing reads both levels' SPEFs and then, after the
constraints, the top's SPEF again. That second read takes most of the wire off every net that crosses a
partition pin: an output net keeps its pin capacitance only, and a partition's clock pin net keeps 0.049 of its
0.111 pF at ss::

    Net u_correlator_3/res_tag[1]
     Pin capacitance: 0.0015-0.0016
     Wire capacitance: 0.0000
    Driver pins
     u_correlator_3/output109/X output (sky130_fd_sc_hd__buf_4)

Read once, top first and the partition under each instance after it, the same net carries its 3.3 mm of top
wire (0.2196 pF). Without it the result reaches the capture pin with no wire delay and a slew of 0.038 ns in
place of 1.07 ns, so the register's hold time reads -0.184 ns where the slow edge gives -0.473 ns. Those two
terms, 0.229 ns of wire and 0.288 ns of hold time, are the whole difference. The flat check's clock was short as
well: the partition clock pins' nets lost their wire, and the partitions' registers read 0.22 ns early at ss.

The views had a smaller fault of their own. ``write_timing_model`` measures from an ideal edge at ``core_clk``,
since the views are written without input drivers, while the top's pin buffers deliver 0.31 to 0.34 ns of slew at
ss and 0.13 to 0.14 ns at ff. The first clock buffer inside is slower on that slope, so every clock-to-output arc
and both clock tree latencies were 0.12 to 0.15 ns early at ss and 0.03 to 0.04 ns early at ff. The view does carry
its own corner's delays (0.73 to 0.87 ns of tree latency at ff against 1.97 to 2.27 ns at ss), and ``set_load``
plays no part, since the arcs are tables over the top's load.

Figures
-------

Hold through ``u_correlator_3/res_tag[1]`` into ``u_winner_select/_3643_/D`` at ss_100C_1v60, in ns. The flat
columns measure at the output buffer ``output109/X``, whose wire to the pin is 41 ohm and 2 fF.

=================================  ==========  ==========  ===========  ===============
Term                               Top, old    Top, new    Flat, as     Flat, both
                                   views       views       checked      levels' SPEF
=================================  ==========  ==========  ===========  ===============
Clock at the partition clock pin   3.482       3.482       3.348        3.482
Clock pin to output (view arc)     3.483       3.625       3.061        3.608
Arrival at the output              6.965       7.107       6.409        7.090
Wire to the capture pin            0.229       0.229       0.000        0.237
Slew at the capture pin            1.064       1.064       0.038        1.070
Capture clock, uncertainty, CRPR   6.245       6.245       6.245        6.245
Library hold time                  -0.472      -0.472      -0.184       -0.473
Required at the output             5.545       5.545       6.062        5.535
Slack                              1.421       1.563       0.347        1.555
=================================  ==========  ==========  ===========  ===============

At ff_n40C_1v95 the same path reads 2.146 ns required at the output on either view, 2.309 ns on flat as checked
and 2.140 ns on both levels' SPEF; the slack is 0.451 ns on the old view, 0.485 ns on the new one, 0.067 ns on
flat as checked (flat timing's worst hold at ff) and 0.485 ns on both levels' SPEF. The clock-to-output arc of
``res_tag[1]`` at the top's load reads 1.278 ns on the old ff view, 1.313 ns on the new one and 1.306 ns flat.
The mean clock arrival at ``u_correlator_3``'s registers at ss, as the top's clock script predicts it from the
pin and the view's latency, is 5.784 ns on the old view and 5.934 ns on the new one; flat on both levels' SPEF
measures 5.927 ns.

The top's STA on the new views, round G's database unchanged: setup +0.083 ns at ss and hold +0.114 ns at ff, as
on the old views. Across the partition pins the worst hold out of a partition goes from +0.172 to +0.206 ns at
ff, and into one from +0.415 to +0.379 ns.

Which number is right
---------------------

The top's 5.545 ns is right. Flat timing with both levels' parasitics gives 5.535 ns at the output buffer, and
with the new views the top's slack on this path is within 7 ps of it at ss and 1 ps at ff. Flat timing as it
stands drops the wire on every net that crosses a partition pin, so its boundary figures are wrong in both
directions: hold is pessimistic on the outputs and setup optimistic. With ``read_spef $::env(TOP_SPEF)`` after
the constraints in ``scripts/flat_timing.tcl`` replaced by ``read_parasitics`` (both levels again, top first),
on round G and the committed constraints:

=======================================  ===============================  =================================
Flat timing item                         As checked                       Both levels' SPEF read again
=======================================  ===============================  =================================
Setup WNS, func, ss                      +0.083                           +0.083
Hold WNS, func, ss and ff                +0.348, +0.067                   +0.455, +0.097
``res_*`` output hold budget, worst      -0.304 ss, -0.123 ff             +0.085 ss, +0.011 ff
                                         (``u_correlator_3/res_tag[1]``)  (``u_correlator_2/res_bin[1]``)
Output pins over the hold budget         61 ss, 74 ff                     0
``u_correlator_3/res_tag[14]`` setup     +0.008                           -0.349
budget, ss
Input budgets, worst hold                +0.308 ss, +0.100 ff             +0.185 ss, +0.031 ff
                                                                          (``u_correlator_1/smp_data[2]``)
Mean clock arrival, ``u_correlator_3``   5.708                            5.927
Items passed                             32 of 48                         46 of 48
=======================================  ===============================  =================================

The two items left are ``budgets/func/ss_100C_1v60/u_correlator_3/out`` and its shift twin, both on
``res_tag[14]``. The top's STA on the views agrees: the required time at that pin is 10.515 ns, against 10.860 ns
that the 8.0 ns budget allows from the mean arrival. ``clock_report.tcl`` reads the top's SPEF again in the same
way; with both levels read, the partitions' port registers sit +0.015 to +0.269 ns after the top stations that
talk to them at ss, against -0.213 to +0.045 ns as checked.

What changed
------------

``flow/stages/abstract.tcl`` gives each clock pin of the partition the top's delivered slew (0.34 ns at ss,
0.20 ns at tt, 0.14 ns at ff, set in ``flow/correlator/setup.tcl``) before ``write_timing_model``. The views are
inputs of the top's floorplan, so the top is rebuilt on them, and its clock balance follows the longer latency.
``flat_timing.tcl`` and ``clock_report.tcl`` now read both levels' parasitics again after the constraints. The
partition's result budgets follow from the corrected figures (the specification, Partition port budgets): the
results take 9.0 ns and hold 0.2 ns past the mean. Flat timing with both changes, on round G as it stands, passes
48 of 48 items: ``res_tag[14]`` of ``u_correlator_3`` keeps 0.651 ns of its setup budget at ss, the worst
result hold margin is 0.211 ns at ff (``u_correlator_2/res_bin[1]``), and the worst input hold margin is
0.031 ns at ff (``u_correlator_1/smp_data[2]``). The partition itself was built to the old budgets, which its own
sign-off judges, so it is rebuilt and signed off again on the new ones.

Not checked
-----------

``signoff run`` was not run on the new views. Shift mode was compared only through flat timing, and tt only in
the top's STA. The views still differ from flat timing at the partition's inputs, whose setup and hold checks
are scalars that ``write_timing_model`` measures with the derates set aside and from an ideal data edge. On the
three inputs compared they are 0.04 to 0.06 ns optimistic for hold at ff, about the 5% derate on the partition's
inner clock path, and ``scan_in[3]`` is 0.47 ns optimistic for setup at ss, which we did not trace further. Flat
timing, once it reads both levels, is the check for those pins.
