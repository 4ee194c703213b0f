Correlator placement with scan (run correlator-place-2)
=======================================================

What ran
--------

``make BLOCK=correlator place`` from synthesis, with the scan twins swapped in before the outline is sized and the
chains stitched after global placement. The scan script is ``flow/lib/scan.tcl``, the partition's chain plan
``flow/correlator/scan.tcl``.

The floorplan stage now reports::

    scan: 6659 flops swapped for their scan twins
    outline 771.88 x 633.76 um, core 760.84 x 622.88 um for 225656 um2 of synthesised cells

and global placement::

    scan: scan_in[0] -> 1665 flops -> scan_out[0], 0 lockup latches
    scan: scan_in[1] -> 1665 flops -> scan_out[1], 0 lockup latches
    scan: scan_in[2] -> 1665 flops -> scan_out[2], 0 lockup latches
    scan: scan_in[3] -> 1664 flops -> scan_out[3], 0 lockup latches
    check_setup clean, 0 unstitched scan endpoints left to scan insertion

Cause and outcome
-----------------

Half of the partition's cells are flops, and ``sdfxtp_1`` is 2.3 um wider than ``dfxtp_1``, so scan adds
41,700 um2 (23%) to the synthesized area. Swapping before the outline is computed keeps the placed utilisation at
the 50% target, and the die grows from 701.0 x 571.2 um to 771.9 x 633.8 um, close to the plan's first guess of
800 x 650 um. Every flop shares ``core_clk`` (the delay-line gates pass the clock in shift through ``scan_en``), so
the four chains are cut by location only: each takes a vertical strip of the core with a quarter of the flops, runs
down its west half and back up its east half in bands of six rows, and starts and ends near the scan pins on the
north edge.

The floorplan script's scan item now traces each chain from its scan input to its scan output. It failed as it
should on a copy of the database with one ``SCD`` pin cut (``scan_in[1] branches into 0 after 598 flops; 1067
scan flops on no chain``).

============================  ==================  ====================
Figure                        Before scan         After scan
============================  ==================  ====================
Die                           701.0 x 571.2 um    771.9 x 633.8 um
Cells at placement            14,143              14,308
Taps                          5,096               6,352
Utilisation                   49.7%               50.0%
WNS (ss, placement estimate)  +0.583 ns           +0.528 ns
Congestion estimate           12.7%, overflow 0   15.5%, overflow 0
============================  ==================  ====================

The specification's floorplan section still gives the outline without scan.
