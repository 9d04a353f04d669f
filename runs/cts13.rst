SRAM clock buffers beside their SRAMs, a clock-tree trial
=========================================================

Run ``cts13`` repeats route12's clock-tree stage on route12's placement with
one change to the clock-tree hook (branch ``cts-sram-buffer``, ``0caf742``):
an SRAM's own clock buffer is placed beside the SRAM's clock pins, two rows
beyond the pin halo, instead of at the driver of the tree net that feeds it.
It ran on three threads in a build folder of its own and was stopped at the
start of global route.

The reason was route12's tree, where the buffer of ``u_hit_buf_up`` stood
about 2 mm from the SRAM after the pins had moved up two levels, and a probe
of route12's ``4_cts.odb`` (placement estimate) read a clock slew of 1.008 ns
at its clock pins, 0.329 ns at ``u_strip_mask``'s and 0.178 ns at
``u_map_bank1``'s.

The tree builder's output was the same line for line in both runs; the
difference comes from the hook alone. From the stage's logs:

.. list-table::
   :header-rows: 1

   * - figure
     - route12
     - cts13
   * - clk_core register arrivals, min / mean / max (ns)
     - 2.024 / 2.394 / 2.582
     - 1.935 / 2.505 / 2.798
   * - insertion and skew with the SRAM pins (ns)
     - 2.582, 0.557
     - 2.798, 0.864
   * - ``u_hit_buf_up`` clock pins against its earliest capture register (ns)
     - 2.024 against 2.156, moved up 2 levels
     - 1.935 against 2.297, moved up 3 levels
   * - hold buffers after the stage's repair
     - 880
     - 1,913

With the buffer beside the SRAM, its input wire of up to 2 mm hangs on a
tree net high in the tree, which then clocks every register below it later,
and the pins moved up one level more to stay ahead. The change misses the
insertion target (2.7 ns) and makes skew worse, so it is not merged. The
SRAM clock slew of route12 is judged on its routed database instead, and a
long SRAM clock wire needs a repeater near the SRAM, with its delay counted
when the pins move up the tree.
