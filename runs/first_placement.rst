First placement
===============

The first run of the whole RTL through detailed placement (``make place`` at
commit 2ff2d04) decided the slice count, the core size and the first timing
picture.

Synthesis gave 61,224 cells, 9,727 of them flip-flops, and 2,141,841 um2 of
area including 1,181,898 um2 of SRAM. The plan had expected 32,000 cells with
four slices. The hop engine takes about 20,000 cells (its unit synthesis),
each slice about 5,900 and the register map about 6,200. Three slices would
come nearer 32,000 cells, but the requirements list four receive buffers and
twelve macros, so four slices stay. The count is within the specification's
bar of 64,000.

With scan flip-flops the cell area is 1,101,386 um2, which at 46% with the
macros gives a core of 3,152.64 by 1,576.26 um. Placement filled 47.4% of it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 61,224 (9,727 flip-flops)
   * - core, die
     - 3,152.64 x 1,576.26 um, 3,172.80 x 1,598.94 um
   * - scan chains
     - 7 on clk_bb of 1,367 to 1,368 flip-flops, 1 on clk_ring of 146
   * - placed WNS, TNS
     - +0.77 ns, 0 (ideal clocks)
   * - sign-off early checks
     - lock, sdc, constrained, exceptions pass

The worst paths are the hash and reduction stages of the hop engine and the
SRAM read registers (``runs/placed_timing_first.txt``). None is near failing.
A one-off global route of this placement (not part of the flow) showed 18.7%
usage and 4 overflows near the top of ``u_nbr_bank4``. Not run: clock tree,
hold repair, routing, and every sign-off check after placement.
