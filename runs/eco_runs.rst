ECO A and ECO B on the routed base
==================================

Both changes were built in a clean clone of commit 7a7b286 by ``make signoff
SIGNOFF_LEVELS="wisun_bb_eco_a wisun_bb_eco_b"``, which rebuilt the base to
the same final DEF as every build since commit 458a965 (md5 e511fe66), made
ECO A on the base's ``final.odb`` and ECO B on ECO A's, ran the project's own
checks and views of both revisions, and then the sign-off command on each.
Each revision's DEF came out byte-identical to the one built in the working
tree (md5 1d101f89 for ECO A, 9ededcbf for ECO B). The later commits 1e705e0
and 2ca0898 only add z3 proofs to the netlist difference (of a net kept on
vector equality, and of each point's match); the change scripts that the
difference writes for both revisions are the same with them, which was
compared file by file.

How a change is made
--------------------

The patched copy of the sources is synthesized with the base's script, and so
are two more copies: the RTL that the revision starts from and the patched
RTL, each with the signals that ``eco/REV.points`` names kept by name. The
netlist difference (``scripts/eco_diff.py``) simulates all netlists on 4,096
shared vectors, with every register a free input of the same value in each,
and works in three steps.

1. Points. For ``take``, the load select of each slice (ECO A), it finds the
   base's nets that carry the old function, proves the match with z3, and
   gives the loads of the one net that old logic drives the new function;
   buffer and inverter trees behind it stay. The new function is built from
   the net it replaces where that is cheaper than a copy of its cone: the old
   select where the result does not go to a broadcast victim, and
   ``victim_bc`` where it does, by one choice gate whose select is the AND of
   the kept ``to_victim_bc`` and ``open_result``. Slice 0 comes first and
   pays for those shared terms, so its select is a copy of its cone (12
   cells); slices 1 to 3 take the choice gate (5, 4 and 4 cells with their
   ``victim_bc`` terms).
2. Endpoints. Every register input or output port whose function still
   differs is built the same way from the net that it reads now: one OR,
   AND, XOR or choice gate with at most three nets of the new cone, chosen
   where that costs fewer gates than a copy of the cone. ECO B's ``busy[0]``
   and bit 16 of the read data are so built (2 cells each); ECO A's bit 14
   (13 cells) and ECO B's other busy registers (2 or 3 cells each, reusing
   the base's energy compare) are copies. Each candidate is
   proved equal to the new netlist by z3 before it is taken. The vectors
   alone passed 347 wrong candidates for ECO A, most of them for ``take``,
   which is 1 in about 100 of the 4,096 vectors.
3. New registers. Each is copied with its input cone, reusing the least
   loaded of the base's nets of equal function, so that a new load breaks no
   fanout limit where a copy of the net has room.

At the end the changed base is simulated again and compared with the new
netlist at every endpoint; ``eco_REV-diff-bad`` sees that comparison fail when
one changed pin is left on its old net. The equivalence proofs then judge the
result in full: the patched synthesis against the patched RTL, and the routed
netlist against that synthesis.

A first version copied each changed endpoint's whole cone from the patched
netlist and reused only existing nets of equal function. Synthesis of the
patched RTL restructures those cones, so it added 285 cells for ECO A and 131
for ECO B, and both exceeded the specification's budgets.

Figures
-------

From the flow's logs, the difference's log and the sign-off command's
``frozen`` and ``goals`` checks of the clean clone:

==============================  ==================  ==================
Figure                          ECO A               ECO B
==============================  ==================  ==================
points where the change enters  ``take``, 4 bits    none
endpoints built again           1 (read bit 14)     5 (4 busy, bit 16)
new flops                       4 (``held``)        2 (``heard``, bit 16)
cells from the difference       50                  32
buffers of ``repair_design``    6                   8
cells added (sign-off figure)   56                  40
budget of the specification     64 (about 60 gates  41 (about 40 gates
                                and a flop a slice) and the bit)
cells removed                   7                   4
cells resized                   5                   2
existing cells moved            2 (repair)          0
nets routed again (sign-off)    172                 95
allocator loop slack            +1.774 ns           +1.760 ns
setup, func, slow, the flow     +0.524 ns           +0.510 ns
setup, func, slow, sign-off     +0.875 ns           +0.756 ns
hold, func, fast, sign-off      +0.038 ns           +0.038 ns
scan chains (clk_bb)            1,370/1,371         1,371
equivalence, two proofs         equivalent          equivalent
==============================  ==================  ==================

The base's figures are +0.876 ns of setup, +0.038 ns of hold and +2.734 ns of
loop slack. The flow's setup figure holds the allocator's 77 registers to
1.25 ns of slack by a larger setup uncertainty, so it is not the sign-off
slack; the loop slack is the own check's. ECO A's worst loop path now ends at
a new ``held`` register.

Picture
-------

``runs/wisun_bb_eco_cells.png`` (``make runs/wisun_bb_eco_cells.png``, from
revision B's final DEF of this run, md5 9ededcbf) shows the cells alone
between x 1,100 and 2,100 um and y 450 and 1,250 um, with the 82 cells that
the netlist differences of ECO A and B added in green. By the DEF, ECO A's 50
lie between x 1,164 and 1,622 um and y 597 and 1,142 um, and ECO B's 32
between x 1,174 and 1,992 um and y 718 and 1,217 um. The 14 buffers of their
repair carry the tool's names and are not highlighted.

Own checks
----------

Both revisions passed every own check: the planted fault of the difference
(found), floorplan and scan targets (35 of 35), no TopMetal2 or TopVia2 shape,
the ECO allowances, the scan shift of every chain from X with the new
lengths, the four-state reset check of the patched RTL, the frozen list of
``scripts/eco_except.py``, and both equivalence proofs. The second proof
rejected the start database's netlist, which lacks the change, as it must
(no relation between the registers was found).

Unit testbenches
----------------

The unit benches of each patched copy (``make -C build/eco_a/src -f
$PWD/Makefile -I $PWD BUILD=... unit``, and the same for ``eco_b``) passed all
nine units in the working tree on the patches of this record.

Sign-off
--------

Both revisions ran the whole sign-off command side by side, on cores 0 to 6
and 7 to 13 with seven jobs each, in 2 h 44 min (ECO A) and 2 h 30 min
(ECO B). Verdict lines::

    SIGNOFF OPEN wisun_bb_eco_a (not signed off): 29 passed; open: mutants;
      not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN wisun_bb_eco_b (not signed off): 29 passed; open: mutants;
      not applicable: rebuilt, levels, faults, record

The open item of each is its ``signoff/pending`` row:

    OPEN  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught   (ECO A)
    OPEN  mutants  fail all: 80 % (at least 85), 24 of 30 caught       (ECO B)

Control logic passed in both (16 of 20, at least 14). The survivors are
mutations of the same lines as the base's (``signoff/pending``). Every other
check passed: lock, design, size, structure, placement, antenna, grid,
crossings, frozen (7 of 7, with the exceptions that ``scripts/eco_except.py``
wrote), equiv, lvs (12 of 12), electrical, parasitics, slack (36 of 36),
corners, constrained, clocks, exceptions, sdc, routing, power, coverage, rtl,
bench (15 of 15 for A, 16 of 16 for B), ir, macros, gatesim (22 of 22 and 24
of 24), drc (0 violations; 862 rules) and goals (14 of 14, ``cells_added`` and
``cells_moved`` among them). ``--record`` wrote each revision's figures to
``runs/signoff.csv``.

==============================  ==================  ==================
Sign-off figure                 ECO A               ECO B
==============================  ==================  ==================
setup, func, slow               +0.875 ns           +0.756 ns
hold, func, fast and slow       +0.038 / +0.218 ns  +0.038 / +0.218 ns
setup and hold, shift           +16.296 / +0.038    +16.296 / +0.038
port skew (clk_bb), clock slew  0.075 ns, 58 ps     0.073 ns, 58 ps
static IR drop, VDD and VSS     0.082%, 0.073%      0.083%, 0.073%
power, workload                 42.5 mW             42.5 mW
coverage, lines and branches    98.7%, 98.0%        98.7%, 98.0%
utilization after routing       48.3%               48.3%
bench runs, together            41 s                46 s
==============================  ==================  ==================

Worst paths, by mode and corner::

    ECO A setup func  slow  +0.875 ns  u_nbr_bank0.u_sram/A_DOUT[2] -> u_nbr_bank0.rdata[2]
    ECO A hold  func  fast  +0.038 ns  scan_in[6] -> u_nbr_bank0.rdata[0] (SCD)
    ECO A setup shift slow  +16.296 ns ring_in_data[7] -> u_ring_node.ring_out_data[7]
    ECO B setup func  slow  +0.756 ns  u_config_registers.access_addr[1] -> u_config_registers.cfg_rdata[16]
    ECO B hold  func  fast  +0.038 ns  scan_in[6] -> u_nbr_bank0.rdata[0] (SCD)
    ECO B setup shift slow  +16.296 ns ring_in_data[7] -> u_ring_node.ring_out_data[7]

ECO B's worst setup path is its new read of ``CCA_CTRL`` bit 16, 0.12 ns
below the base's worst path; the flow repairs only below 0.1 ns, which it
saw nowhere.
