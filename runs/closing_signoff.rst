Closing sign-off run of commit cfb9cd3
======================================

``make signoff SIGNOFF_LEVELS=wisun_bb SIGNOFF_RECORD=--record`` ran in a clean
clone of commit cfb9cd3, with the flow on six pinned cores and the sign-off
command on eight (0 to 7). It rebuilt the base from synthesis to GDS (final
DEF md5 e511fe66, the same as every build since commit 458a965), ran every own
check and its bad input, wrote the views, and then ran the command with every
check. The run took 1 h 56 min from the start of the sign-off command.

Verdict
-------

::

    SIGNOFF OPEN wisun_bb (not signed off): 28 passed; open: mutants;
      not applicable: frozen, rebuilt, levels, faults, record

The one open check is the mutant score over all modules::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

=====================  ===================  ===================
Mutant draw            run of 409b577       this run
=====================  ===================  ===================
all modules (26)       22 of 30             23 of 30
control logic (14)     15 of 20             16 of 20
=====================  ===================  ===================

The bench now catches 17 and 99 (bit timing recovery, by timing steps and
short frames at random bit phases in noise) and 110 (the energy block's dump
flag, by resets at every decimation phase). The all-modules survivors 3, 8,
10, 14, 18, 26 and 29 and their reasons are in ``signoff/pending``. Six of them
change no output by reasoning that the tool's proof did not settle, so the
best reachable score of this draw is 24 or 25 of 30, under the bar of 26. The
row stays open with that cause after three attempts: checks of retunes and
register reset values, a monitor of every output in every cycle with resets at
every decimation phase, and noise with timing steps on the receiver.

Gate-level simulation passed every run on the synthesized and the final
netlist from three random starts and from all ones, on the bench of this
commit (the rate-offset, noise and timing-step runs included).

Figures
-------

=============================  ====================================================
Figure                         Value
=============================  ====================================================
setup, func, slow corner       +0.876 ns
hold, func, fast corner        +0.038 ns (slow corner +0.218 ns)
setup, shift, slow corner      +16.296 ns
port skew, clock slew          0.075 ns (limit 0.5 ns), 56 ps (limit 150 ps)
cells                          61,364 synthesized
wire length                    4.245 m
power, workload                42.4 mW
static IR drop                 0.082% (0.99 mV) on VDD, 0.073% (0.88 mV) on VSS
DRC, LVS, routing              0 violations (862 rules), LVS pass, 0 opens and shorts
coverage                       98.3% of lines, 97.7% of branches
bench                          53 s for all runs in the command's bench check
=============================  ====================================================

The figures are written to ``runs/signoff.csv``; only the power changed, from
42.1 to 42.4 mW, since the workload run of the bench changed.

Worst paths
-----------

From the command's timing reports, the worst path of each mode, corner and
check::

    setup func  slow  +0.876 ns  u_nbr_bank0.u_sram -> u_nbr_bank0.rdata[2]
    hold  func  slow  +0.218 ns  adc_i[5] -> adc_i_port[5]
    setup func  fast  +2.785 ns  rx_axis_tready -> u_rx_stream.u_output.tdata[12]
    hold  func  fast  +0.038 ns  scan_in[6] -> u_nbr_bank0.rdata[0]
    setup shift slow  +16.296 ns ring_in_data[7] -> u_ring_node.ring_out_data[7]
    hold  shift fast  +0.038 ns  scan_in[6] -> u_nbr_bank0.rdata[0]

Own checks
----------

Every own check passed and each failed on its bad input: floorplan and scan
targets of the routed DEF (35 of 35), no TopMetal2 or TopVia2 shape, the ECO
allowances (loop slack +2.734 ns in and +2.352 ns out, room 110,494 and
6,990 um2, 108 and 14 clock leaves with free sinks), the scan shift of every
chain from X (1,370 or 1,371 and 147), and the four-state reset check. The
views of both corners and both modes were written.

Not in this run
---------------

The revisions' sign-off runs went beside it without their mutant and
gate-level checks (``runs/eco_runs.rst``).
