Design review
=============

The plan was reviewed before design work began by reviewers who had only the
requirements and the plan. Each finding below gives the case that failed, the
change made to the plan, and the test or run that covers it. Bench runs are
named by their ``+test`` argument. A second set of cases (S1 to S4) was found
later by reading the plan and the requirements, and was settled in the
specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - In daisy mode tile ``t`` receives the channel stream ``t`` cycles late,
       while ``test_se`` and the capture pulses reach all tiles together, so
       tile 7 would capture with seven shifts of the previous pattern left in
       its chains.
     - A shift window rides the daisy relay with the channels. Each tile
       steps its decompressor, chains and comparator only inside its own
       window, and daisy patterns carry seven cycles of padding.
     - bench run ``daisy``; scan shift simulation in daisy mode through every
       chain of all eight tiles (``make scan-shift``)
   * - R2
     - high
     - Scanning every top register would put the isolation enables, the tile
       reset, ``pwr_req``, the reset synchronizers and the test clock
       controller in the shift path, so a shifted value could drop VDD_C or
       clear a sticky fail.
     - These registers are not scanned. In test mode the tiles stay powered,
       their reset is released and the test-signal clamps are open.
     - scan plan in the specification; the scan stage's report lists the
       registers left out; the daisy scan shift simulation and the top's
       chain simulation (``make scan-shift-top``) check that ``pwr_req``,
       the clamp enables and the tile resets hold
   * - R3
     - high
     - A hold or repair buffer of the top placed on a net between two tiles,
       or between a tile pin and its clamp, is a VDD_AO cell driven from
       VDD_C without a clamp.
     - Nets driven by a tile output are don't-touch in the top flow and
       reach only a clamp at the pin or the next tile. The tile fixes the
       hold of inter-tile paths inside itself.
     - cluster floorplan check; flat hold at FF
   * - R4
     - high
     - ``presetn`` alone in mid-traffic reset the power controller, which
       either closed the clamps without a drain or opened them with VDD_C
       down.
     - The power controller and ``CONTROL.POWER_ON`` take only the cold
       reset. ``presetn`` resets the APB interface and ``TEST``.
     - bench run ``presetn``
   * - R5
     - high
     - A power-up request shortly after a power-down saw the old high
       ``pwr_good`` and released the tiles while VDD_C was still falling.
     - Four-phase handshake with the regulator: ``pwr_req`` rises again only
       after ``pwr_good`` has been seen low.
     - bench run ``power`` with a slow regulator model
   * - R6
     - high
     - A registered ready stays high through the cycle in which its reset
       asserts, so the source retires a transfer that the reset discards.
     - ``act_ready``, ``wt_ready`` and ``apb_pready`` are gated by the
       asynchronously asserted output of their domain's reset synchronizer,
       with a set_max_delay on those paths.
     - bench runs ``rst`` and ``presetn``
   * - R7
     - high
     - After power-up the tiles' registers hold unknown values, which pass
       the clamps once they open.
     - The partial-sum clamps open only for a valid result while the tiles
       run, and the test-signal clamps only in test mode. The relay, window
       and ring registers take a synchronous reset.
     - clamp simulation of the final netlist (open until the netlist exists)
   * - R8
     - high
     - A four-entry result queue overflows, because the stall loop from the
       occupancy to the queue write spans four edges.
     - Six entries, with ``advance`` high while the occupancy is at most one.
       The occupancy never exceeds four.
     - bench runs ``queue`` and ``workload``; overflow assertion in the RTL
   * - R9
     - medium
     - Without ``advance`` on the weight write, a vector held by a stall in
       its carry-save stage is multiplied by a beat accepted after it.
     - The weight write is qualified by ``advance`` inside the tile.
     - bench run ``weights``
   * - R10
     - medium
     - The fall of the scan enable before the launch pulse was timed in no
       mode, and the tile's timing view had no ``test_se`` arc.
     - A capture mode at both levels leaves ``test_se`` free, bounded by the
       test clock controller's gap of five ``clk`` periods, which an RTL
       assertion checks. The tile's view is written with ``test_se`` free.
     - capture mode in both sign-off configurations; gap assertion exercised
       by bench run ``star``
   * - R11
     - medium
     - The multiplier stage is 770 to 930 ps at SS against about 840 ps
       available at ``DEPTH`` 4, and fails at 6.
     - The Booth-recoded activation is registered in the tile's centre
       column, so the multiplier has two stages.
     - placed timing of the tile at SS
   * - R12
     - medium
     - A 15 um north strip holds 384 usable tracks against 340 wires above
       tile 0 at ``DEPTH`` 4 and 452 at 6.
     - A strip of about 25 um, sized for at most 70% track use at the chosen
       depth.
     - global route of the cluster with no overflow
   * - S1
     - high
     - ``rst_n`` pulsed during a pending power-up reset the controller, so
       ``pwr_req`` fell before the regulator answered and a late
       ``pwr_good`` was then taken as the answer to the next request.
     - ``rst_n`` alone leaves the power controller, ``pwr_req`` and
       ``POWER_ON`` intact. Only the cold reset (``rst_n`` and ``presetn``
       together) initializes them.
     - bench run ``power``
   * - S2
     - high
     - A power-down acted on a drained indication synchronized before the
       stop reached the input, and lost a vector accepted in that window.
     - The ``clk`` domain closes acceptance itself, waits for an empty
       pipeline and queue, and only then acknowledges. The acknowledge is
       four-phase.
     - bench run ``power``
   * - S3
     - high
     - A ``CONTROL`` write while ``rst_n`` held the controller in reset was
       lost, and a short ``rst_n`` between two ``pclk`` edges let a vector be
       accepted that the controller then discarded.
     - Follows from S1: ``rst_n`` does not reset the controller. After
       ``rst_n``, acceptance reopens only once the ``clk`` side has repeated
       the tile reset and acknowledged.
     - bench runs ``power`` and ``rst``
   * - S4
     - medium
     - Scanning the ``TEST`` group and observe selects lets shift data
       reroute the channels mid-pattern, and these ``pclk`` registers cannot
       shift on ``tclk``.
     - The ``TEST`` register, the channel fabric, the compare ring and every
       ``pclk`` register are left out of the chains and hold through test.
     - scan plan in the specification; the top's scan stage replaces only
       the input, skew spine, stall and output queue flops and reports the
       rest by unit with its reason

Review of the top's rebuild
---------------------------

The changes made for the rebuild of the top after its first whole sign-off
run (bump plan and grid, clock-gate copies, the ready ports' reset
synchronizer and the bound on ``TEST.TOP_CHAINS``) were reviewed by one
reviewer who had only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - high
     - Clock-gate copies limited to 15 um groups would not cure the 176 ps
       clock slew at TT. The worst leaf already spanned 14.4 um, but its
       copy stood 89 um from its far register, because the strip lift
       moved copies out of the output region (their enables reach gates all
       along the row).
     - Clock-gate copies are not lifted. Groups stay at 30 um.
     - clocks check of the next whole sign-off run
   * - A2
     - high
     - Moving the ``clk`` reset synchronizer to the ready pins adds about
       360 um to the clock-gate enables of spine regions 5 to 7 (81 to
       114 ps of slack), so they would fail.
     - The synchronizer of the ``clk`` domain stays among its loads. A
       second one with the same inputs gates only ``act_ready`` and
       ``wt_ready`` and is placed beside their pins with the logic and
       registers behind ready.
     - placement timing (setup +38.4 ps at SS); bench run ``rst``
   * - A3
     - medium
     - A write of ``TEST`` in the capture window (test mode, ``test_se``
       low, ``tclk`` stopped) changes ``tile_win_in`` through ``se_q``
       within one ``clk`` period of a capture pulse, which no bound covers.
     - ``TEST`` is written outside test mode, or in test mode with
       ``test_se`` high and ``tclk`` stopped until 4 ns after the write.
       The table of meeting requests says so.
     - interface specification (Test); testbench assertion on every write
       of ``TEST``
   * - A4
     - medium
     - The testbench wrote ``TEST`` with ``tclk`` running after
       ``exit_test`` and started a burst 3 ns after a write, against the
       new rule, and nothing checked it.
     - The bench stops ``tclk`` around every write of ``TEST`` in test mode
       and asserts the 4 ns gap.
     - every bench run that writes ``TEST``
   * - A5
     - medium
     - The bump alignment was given as 18.8 um and 9.8 um, rounded, so a
       mirrored copy missed the array by 32 nm and 10 nm, and nothing said
       how far apart clusters must stand.
     - The array is centred on the outline (18.816 um, 9.805 um), and the
       specification gives the steps between clusters (multiples of 50 um,
       at least 650 um by 150 um).
     - bump sites written by the grid stage (bumps.csv)
   * - A6
     - low
     - The radial estimate of the mesh drop read low by a factor of two to
       four against the earlier plan's measured drop, and the rail current
       of the top's rows was stated 30 times too high.
     - The specification gives the estimate with its error and the grid
       analysis of the placed top.
     - ir check of the next whole sign-off run
   * - A7
     - low
     - ``presetn`` in test mode clears ``TOP_CHAINS`` at a ``pclk`` edge
       within 4 ns of a shift edge.
     - The interface specification forbids ``presetn`` in test mode.
     - none, a rule for the tester
   * - A8
     - medium
     - The tile reset copies, now cleared asynchronously with the ``clk``
       reset, are not in the database that the rebuild had placed and
       globally routed, so a route of that database would give a netlist
       whose tiles again start with random resets. The tile's ``rst_n`` pin
       now asserts without a clock edge, which the tile's pin table called
       synchronous, and the gate that forms the copies' clear is left to
       synthesis.
     - The top is rebuilt from synthesis after the change (make does this,
       since every stage's stamp holds the netlist). The tile's pin table
       says how its reset asserts and releases. The clear gate is not kept
       in a wrapper, because ``test_mode`` is static and a change of its
       structure can only move towards reset.
     - cluster gate-level runs on the synthesized netlist (12 of 12); the
       next whole sign-off run

Review of the port-level repairs
--------------------------------

Four defects seen at the ports of release 1.1 were mended in the top: the
run request synchronizer and the ``test_se`` synchronizer no longer take
``rst_n``, the daisy window restarts at every capture and tile 0 takes
``chan_in`` without a register, and the power controller holds its state in
test mode. One reviewer who had no part in the repairs worked them through
with the requirements, the plan, the changed RTL and the interface, by
reasoning and with simulations of its own. Randomized power sequences
(``POWER_ON`` writes, ``rst_n`` and ``presetn`` pulses, slow ``pwr_good``)
showed no vector accepted and no result delivered with ``pwr_req`` low, and
no deadlock. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - A star session, then a daisy session with ``test_daisy`` raised
       together with ``test_mode``. The star window register ``se_q`` keeps
       the last shift edge's 1, every functional ``clk`` edge loaded it into
       the tiles' window relays, and tiles 1 to 7 stepped ``20 + t`` times
       in the daisy pattern and failed falsely.
     - Every tile window is gated by ``test_mode``, so the ``clk`` edges
       between two sessions flush the relays.
     - bench run ``daisy``
   * - P2
     - medium
     - Test mode entered during the 16-cycle tile reset after ``rst_n``:
       the tile reset copies move only on core clock edges, so the tiles
       are still reset at the first shift edge and step once less.
     - The interface requires entry while ``STATUS.RUNNING`` reads 1.
     - none, a rule for the tester
   * - P3
     - low
     - A ``FAIL`` read returns the bits before the edge that ends the setup
       phase, not the access, as the meeting-requests table said.
     - The table says so.
     - none, a statement of the interface
