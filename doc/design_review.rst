Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case. The fixes are part of the specification, and each finding names
the test or run that covers it. A second reading of the plan added the
findings D1 to D4.

.. list-table::
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - A layer-three word is read once and used for up to six taps, so tiles 0 and 1 read their last tap 11 cycles before the latency table's first edge and reach the port in 24 cycles (26 with two spine stages).
     - The layer-three ring is striped by word over its three macros, and the run's last window is read again just before it is used, ascending x, three words a cycle. Worst voxel 19 cycles, 21 with two spine stages (18 and 20 before the collector's landing register).
     - Latency script over every voxel of the sustained workload (fails above 22 cycles); per-beat figures in the specification, section Pipeline and latency.
   * - R2
     - serious
     - The kit's SRAM model ORs each write into the old word and drives X after a cycle without a read: a reused ring slot reads back 0x40 OR 0x03 = 0x43, and a layer-one weight word used for two cycles is X in the second.
     - The project's own model of the macro (plain write, read data valid only after a read); every word used for more than one cycle is held in a register.
     - SRAM wrapper test (0x00 written over 0xFF reads back 0x00; stale read data is X).
   * - R3
     - serious
     - Reset during payload beat 60 of a plane packet: the source goes on with beat 61, which an idle decoder takes as a header.
     - After reset a beat is a header only with the sync code and a known type. Any other beat is dropped through the next ``tlast`` and counted.
     - Bench run ``reset_mid_packet``: the next brick is checked bit-exactly and the status reply shows one packet error.
   * - R4
     - serious
     - Stage-valid bits behind closed clock gates never see the synchronous reset, so ``res_valid`` stays X and a stale valid can write a ring.
     - A register with a reset sits behind a gate only if the gate's enable includes the registered reset.
     - Four-state Icarus run (no control output unknown after reset); every bench run starts from a random state.
   * - R5
     - serious
     - With one segment per row, steps were 10,624, 10,624 and 9,760 cycles for 12, 14 and 16 tiles, and ``row_cycles`` read 216 at every count.
     - Segments in raster order that wrap across rows; the bench prints the plane interval beside the segment time.
     - Sustained workload prints ``FIGURE row_cycles`` and ``FIGURE plane_cycles`` and checks the plane interval against the specification's formula.
   * - R6
     - moderate
     - ``s_axis_tready`` was high in the cycle after ``rst_n`` was sampled low, so a beat entered logic in reset.
     - ``s_axis_tready`` is the AND of its register and the west reset register; the cycles are specified.
     - Every bench run with a reset offers a beat in every cycle around it and checks the ready cycles.
   * - R7
     - moderate
     - Slot pointers that restart each brick put the next brick's plane 0 over plane 18 of a brick of depth 16 while its residual is still needed.
     - Slot pointers (mod 6, 4 and 3) run freely across bricks.
     - Bench runs ``back_to_back_a`` and ``back_to_back_b`` (depths 1 to 6, every residue mod 6).
   * - R8
     - moderate
     - Weights for the next brick arrive while layer two reads the weight SRAM every cycle.
     - Configuration and weights between bricks wait at the header until every opened brick has made its last weight read.
     - Bench run ``weights_next_brick``.
   * - R9
     - moderate
     - A residual row starts at an odd voxel of the dense raster (22y + 69), so one read gives wrong residuals.
     - Two reads per layer-three segment and a shift in the collector.
     - Every bench run checks every output voxel against the model with non-zero residuals.
   * - R10
     - moderate
     - The top's budget left out hold buffers on about 2,400 SRAM inputs, spine repeaters and about 8,500 flops.
     - The placed cell count of each level is counted at the first synthesis and placement, and ``TILES`` follows from it.
     - First synthesis and placement counts per level in the run records.
   * - R11
     - moderate
     - Beside the SRAMs the spine has about 2,300 horizontal tracks for 2,100 to 2,600 nets.
     - Three shared read buses selected beside the SRAMs, and spine buses also on M6 and M7 over the tile rows.
     - Global-route congestion map of the top in the run records.
   * - R12
     - moderate
     - The outline did not add up (2 x 57 + 133 = 247 against a 257 um die).
     - The spine height is derived once in the floorplan section.
     - Floorplan check script in CI.
   * - R13
     - moderate
     - With the weight SRAM at the centre the window builder sat off centre, and the far tile pins were 450 to 500 um away.
     - SRAMs in two groups around a central logic island, and one set of drive registers per tile row.
     - Placed timing of the spine paths at the slow corner in the first placed run's record.
   * - D1
     - serious
     - A layer-two window serves 6 cycles, but all 9 or 10 of its words lie in the one macro of its plane, so a segment would take 324 cycles instead of 216.
     - Each layer-two plane is striped by word over the four macros, layer two waits 24 cycles for layer one's writes, and both windows hold 10 words.
     - ``FIGURE plane_cycles`` of the sustained workload equals the formula, and ``row_cycles`` is 216.
   * - D2
     - serious
     - A weights packet between planes 7 and 8 of a brick waits for the brick's last weight read, which needs planes 8 to 15 queued behind it: the engine hangs.
     - Configuration and weights packets are accepted only between bricks; one that arrives while a brick is open for input is dropped and counted.
     - Bench run ``packet_errors``.
   * - D3
     - moderate
     - The top's static IR-drop check counts only the SRAMs as macro loads, while the mesh also feeds the 16 tiles.
     - No change: the sign-off command adds each hardened block's own power to the top's analysis by default, so the tiles are loaded at their supply pins.
     - Top-level IR-drop run: the sign-off run on the by-hand route loaded each tile with 9.49 mW at its pins and read 2.55% on VDD at the tiles' pin centres (``runs/top_eco.rst``); the M8 straps were revised for it (``runs/top_mesh.rst``), not yet judged by sign-off.
   * - D4
     - moderate
     - With 14 tiles a layer-three segment ends in half a beat, so two voxels wait 54 cycles and miss the 22-cycle bound.
     - ``TILES`` is 16; 12 is the only other count allowed, since every segment must fill whole four-voxel beats.
     - Specification, section Budgets.
