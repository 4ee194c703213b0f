clean-signoff-3: SRAM capture registers beside their pins, stopped in the top's route stage
==========================================================================================

``make signoff`` ran at commit 2f1a1b8 from an empty build (a fresh worktree), at the pinned 8 threads. That commit
fixes the SRAMs' 256 capture registers beside their output pins before global placement and runs the SRAM clock chains
along the middle of the channels, out of the rows beside the outputs. The partition was built to its views and came out
byte-identical to the release 1.0 build (same DEF and Liberty views). The top stopped in its route stage::

    [INFO DPL-0034] Detailed placement failed on the following 15 instances:
    [INFO DPL-0035]  ANTENNA_3568
    ...
    [ERROR DPL-0036] Detailed placement failed.
    Error: route.tcl, 30 DPL-0036

The run was stopped there. The sign-off and own checks that ``make signoff`` went on to start had no top database and
failed for that reason only.

Figures up to global route
--------------------------

================  ===================  ===================  ==============
Top               clean-signoff-2      clean-signoff-3      Note
================  ===================  ===================  ==============
3_place WNS (ss)  -0.162 ns            -0.056 ns
4_cts WNS (ss)    +0.132 ns            +0.088 ns
5_1 WNS / TNS     -0.306 / -8.431 ns   -0.218 / -7.925 ns   ss
5_1 hold (ff)     +0.121 ns            +0.065 ns            before route
Overflow          0                    0
Cells at 5_1      21,111               20,245
SRAM output loads 151 of 256 over      0 of 256 over 40 um  3_place and
                  40 um, up to 304 um  (up to 19.4 um)      5_1 databases
================  ===================  ===================  ==============

Every SRAM output drives its one capture register within 19.4 um, and placement repair puts no buffer on any of them
(97 ``buf_2`` and 63 ``buf_4`` before). The balance of the clock taps ends about 0.25 ns later at the slow corner (mean
arrivals 6.35 to 6.63 ns against 6.13 to 6.40 ns), because the chains to the far SRAM pins now go round the SRAMs
instead of through them.

Cause and fix
-------------

After the first detailed route, antenna repair inserted 558 diodes, and 15 of them found no site. All 15 stand in the
channel south of ``u_history_ram_0``, between x = 4,317 and 4,384 um: on the port-1 output nets of the capture
registers (``ram_p1_rdata1[10]``, 7 diodes) and on rewind engine nets (``u_rewind_engine/net5114``, 8 diodes), whose
gates the placer put in that channel. The capture registers there are fixed, and decap cells filled the rest of the
rows before routing, so the diodes' legalisation found no free site within reach.

The route stage now takes the decap and fill cells within 12 um and two rows of each violating gate out before the
diodes go in (commit 4eb0321). On this run's unrepaired database the same repair then legalised every diode (80 gates,
1,334 spacer cells removed, 0 placement failures). The next clean run starts from that commit.
