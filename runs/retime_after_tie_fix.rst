Timing after the tie and port fix
=================================

The only full sign-off run (``first_route.rst``) failed ``electrical`` on two
counts::

  slew/func/slow_1p08V_125C: 42 pins over; worst u_hop_engine.u_hash.hash[3]$_DFF_P_/RESET_B 1.557 ns (at most 1)
  port_buffers: 28 ports meet logic with no buffer or pad between: adc_q[0], dac_i[10], dac_i[11], ...

All 42 pins sat on constant nets: the reset pins of flip-flops without a reset,
tied high through chains of buffers and inverters that the flow's timer skips.
The clock-tree stage now turns every buffer or inverter behind a tie cell into
a tie cell of the right value, gives each load its own tie cell, and buffers
every port (``test_mode``, which is under case analysis, by an explicit
buffer).

The layout was rebuilt from commit 0ea7b4d with ``make gds`` and timed with
``signoff run signoff/wisun_bb.toml --only slack,electrical,clocks``. It passed
``slack`` (36 of 36), ``clocks`` (16 of 16) and every ``electrical`` item. The
only failing item was the pending row for ``electrical``, which the command asked
to remove, and it is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - full run (netlist of 05808f5)
     - after the fix (0ea7b4d)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.849 / +2.084 / +2.736
     - +0.876 / +2.178 / +2.785
   * - hold slack, func, slow / typical / fast (ns)
     - +0.175 / +0.096 / +0.040
     - +0.218 / +0.111 / +0.038
   * - shift mode setup, slow (ns)
     - +16.866
     - +16.296
   * - clock skew, latency, slew
     - 0.174 ns, 1.464 ns, 55 ps
     - 0.179 ns, 1.558 ns, 56 ps
   * - port skew (ns)
     - 0.086
     - 0.075
   * - pins over the slew limit, ports without a buffer
     - 42, 28
     - 0, 0

Not run on this layout: every other check, DRC and LVS among them. Fast-corner
hold into the SRAMs is the thinnest margin, at 38 ps.
