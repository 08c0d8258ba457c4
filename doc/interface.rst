Interface
=========

The cluster multiplies a stream of INT8 activation vectors by a stationary
INT8 weight matrix of eight rows and ``8 * DEPTH`` columns, held in two weight
sets. It accepts one vector and delivers one result of eight 32-bit sums every
cycle of ``clk``. ``DEPTH`` is a package constant (``ct_pkg::DEPTH``), which is
6 in this release.

All arithmetic is two's complement. Activations and weights are signed 8-bit
values, and results wrap modulo 2^32.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - datapath clock, 909 ps
   * - ``tclk``
     - in
     - 
     - shift clock, 4 ns, and the channel fabric clock
   * - ``pclk``
     - in
     - 
     - APB clock, 10 ns, asynchronous to ``clk`` and ``tclk``
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk`` domain, active low
   * - ``trst_n``
     - in
     - async
     - reset of the ``tclk`` domain, active low
   * - ``presetn``
     - in
     - async
     - reset of the APB interface, active low
   * - ``act_valid``, ``act_ready``
     - in, out
     - clk
     - activation handshake
   * - ``act_data[64*DEPTH-1:0]``
     - in
     - clk
     - activation vector, element ``j`` in bits ``8j+7:8j``
   * - ``act_wset``
     - in
     - clk
     - weight set used for this vector
   * - ``wt_valid``, ``wt_ready``
     - in, out
     - clk
     - weight beat handshake
   * - ``wt_data[63:0]``
     - in
     - clk
     - one weight for each lane, lane ``l`` in bits ``8l+7:8l``
   * - ``wt_addr[6:0]``
     - in
     - clk
     - ``{tile[2:0], set, index[2:0]}``
   * - ``res_valid``, ``res_ready``
     - out, in
     - clk
     - result handshake
   * - ``res_data[255:0]``
     - out
     - clk
     - result, lane ``l`` in bits ``32l+31:32l``
   * - ``chan_in[7:0]``, ``chan_out[7:0]``
     - in, out
     - tclk
     - tester channels
   * - ``test_mode``, ``test_se``, ``test_daisy``
     - in
     - tclk
     - test controls, static except ``test_se``
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - pclk
     - APB slave, 12-bit address, 32-bit data
   * - ``pwr_req``
     - out
     - pclk
     - request to the regulator to keep VDD_C on
   * - ``pwr_good``
     - in
     - async
     - VDD_C is up, from the regulator

Transfers
---------

A transfer takes place at a rising edge of ``clk`` at which both valid and
ready are high. Valid may rise without waiting for ready. ``act_ready`` and
``wt_ready`` are always equal. ``act_valid`` and ``wt_valid`` are independent,
so a vector and a weight beat can be accepted at the same edge.

Ready is low while any of the following holds: ``rst_n`` is asserted, the
pipeline is stalled, or the tiles are not running (off, powering up, powering
down, draining, or in the tile reset). The ready outputs are gated directly by
the asynchronously asserted output of a ``clk`` reset synchronizer of their
own, placed beside the ready pins, so ready falls within the cycle in which
``rst_n`` asserts. It has the same two stages as the synchronizer of the rest
of the ``clk`` domain and releases at the same edge.

Computation
-----------

The vector is split into eight slices of ``DEPTH`` elements. Slice ``t``
(elements ``DEPTH*t`` to ``DEPTH*t + DEPTH - 1``) is multiplied in tile ``t``.
The weight with address ``(t, s, k)`` and lane ``l`` is called
``W[t][s][l][k]``. A vector ``a`` accepted with ``act_wset = s`` gives

.. code-block:: text

   res[l] = sum over t = 0..7, k = 0..DEPTH-1 of a[DEPTH*t + k] * W[t][s][l][k]   (mod 2^32)

A weight beat with ``wt_addr = {t, s, k}`` writes ``W[t][s][l][k]`` from
``wt_data[8l+7:8l]`` for all eight lanes. A beat with ``k`` not below
``DEPTH`` is accepted and changes nothing.

Ordering of weights and vectors
-------------------------------

A vector is multiplied by the weights written by every beat accepted at an
earlier edge or at the same edge as the vector. A beat accepted after the
vector never affects it. This holds through any pattern of stalls on either
side.

A beat may rewrite the set in use. Vectors accepted between two beats of a
reload see the weights as the beats left them, so a partly reloaded set gives
mixed weights, by the rule above.

Weights are flip-flops without a reset. After the tiles are powered up, all
weights are unknown until written, and a result that uses an unwritten weight
is unknown. A reset of ``rst_n`` alone leaves the weights as they are, since
the tiles stay powered.

Latency and flow control
------------------------

Every pipeline register of the cluster moves at a ``clk`` edge exactly when
the stall signal ``advance`` is high in that cycle. With ``res_ready`` held high a
vector accepted at edge ``k`` raises ``res_valid`` after edge ``k + 20``, and
the cluster accepts a vector and delivers a result at every edge.

Results are held in a queue of six entries at the east end. ``advance`` is
computed from the registered queue occupancy and registered twice, once at the
east end and once in each region that it drives, so the pipeline moves at edge
``e`` exactly when the occupancy after edge ``e - 3`` was at most one. The queue
therefore never holds more than four results. Results leave in the order in
which their vectors were accepted. ``res_valid`` and ``res_data`` come
straight from registers and hold while ``res_ready`` is low. ``res_data`` is
undefined while ``res_valid`` is low, and is unknown in a four-state
simulation from a cold reset until the first result.

Latency has no fixed bound when ``res_ready`` is low, and every vector
accepted is delivered once the results are taken.

Tile and weight set timing, per tile
------------------------------------

This is for reference, the ports above are fully specified without it. Slice
``t`` of a vector accepted at edge ``k`` is on the tile's ``act_in`` pins
after edge ``k + 1 + 2t``, and its partial sum leaves the tile after edge
``k + 5 + 2t``. Partial sums take two edges from the tile's west pins to its
east pins. A weight beat travels with the slices of a vector accepted at the
same edge.

APB
---

The slave has no wait states. ``apb_pready`` is high in every access phase
except while ``presetn`` is asserted, when it is low. Bits ``1:0`` of the
address are ignored. An access to an address not listed sets ``apb_pslverr``
in its access phase, a read returns 0 and a write changes nothing. A write to a
read-only register is ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - offset
     - register
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``[31:16]`` 0x5243, ``[15:8]`` revision 0x01, ``[7:4]`` ``DEPTH``,
       ``[3:0]`` tile count less one (7)
   * - 0x004
     - ``CONTROL``
     - RW
     - ``[0] POWER_ON``, the request to run the tiles. Reset to 0 only by
       a cold reset.
   * - 0x008
     - ``STATUS``
     - RO
     - ``[2:0] STATE``, ``[4] GOOD`` (``pwr_good`` synchronized),
       ``[5] RUNNING``, the ``clk`` domain's run acknowledge, synchronized
       to ``pclk``: 1 from the opening of acceptance until a drain
       completes or ``rst_n`` asserts
   * - 0x00C
     - ``TEST``
     - RW
     - ``[7:0] GROUP`` (reset 0xFF), ``[10:8] OBSERVE``, ``[12] MASK_LOAD``,
       ``[13] TOP_CHAINS``, ``[23:16] SHIFT_LEN``. Reset to 0x0000_00FF by
       ``presetn``.
   * - 0x010
     - ``FAIL``
     - RO
     - ``[7:0]`` sticky fail of each tile, as gathered by the compare ring,
       synchronized to ``pclk``. Cleared by ``trst_n`` (see Resets).

``STATE`` encodings:

========  ===========  =====================================================
 value     state        meaning
========  ===========  =====================================================
 0         OFF          ``pwr_req`` low, tiles isolated and in reset
 1         UP_WAIT      ``pwr_req`` high, waiting for ``pwr_good``
 2         UP_RUN       asking the ``clk`` domain to reset and start the tiles
 3         ON           tiles running, acceptance open except while
                        ``rst_n`` alone is asserted or the tile reset
                        that follows its release runs
 4         DOWN_DRAIN   asking the ``clk`` domain to stop and drain
 5         DOWN_WAIT    ``pwr_req`` low, waiting for ``pwr_good`` to fall
========  ===========  =====================================================

A read of ``STATUS`` returns the state at the ``pclk`` edge that ends the
access. Bits without a field read 0 and ignore writes. An APB write never
meets a status update on the same bit, since no register bit is both written
by APB and updated by the hardware.

Power control
-------------

The controller runs on ``pclk`` and follows ``CONTROL.POWER_ON``. It leaves a
state only through the handshakes below, so a change of ``POWER_ON`` during a
sequence takes effect once the sequence has completed. Writing the value that
is already in effect starts nothing.

Power-up, from OFF with ``POWER_ON`` = 1:

#. If the synchronized ``pwr_good`` is still high from an earlier cycle, the
   controller waits in OFF until it falls. ``POWER_ON`` written 0 during
   this wait cancels the power-up.
#. ``pwr_req`` rises (UP_WAIT). The controller waits for the synchronized
   ``pwr_good`` to rise.
#. It raises the run request to the ``clk`` domain (UP_RUN). The ``clk``
   domain holds the tile reset for 16 ``clk`` cycles with the clock running,
   releases it, opens the clamps and opens acceptance, and then acknowledges.
#. On the synchronized acknowledge the state is ON.

Power-down, from ON with ``POWER_ON`` = 0:

#. The run request falls (DOWN_DRAIN). The ``clk`` domain closes acceptance at
   once, waits until no vector is left in the pipeline and the result queue is
   empty, then closes the clamps, asserts the tile reset and drops its
   acknowledge.
#. On the synchronized fall of the acknowledge, ``pwr_req`` falls (DOWN_WAIT).
#. When the synchronized ``pwr_good`` falls, the state is OFF.

Every vector accepted before acceptance closed is delivered before the tiles
lose power, so a power-down needs ``res_ready`` to take the remaining
results. Acceptance closes in the ``clk`` domain itself, and the acknowledge
is given only after the close, so no indication from before the request is
acted upon.

``act_ready`` and ``wt_ready`` are low in OFF, UP_WAIT and DOWN_WAIT.
Acceptance opens in UP_RUN, shortly before ``STATE`` reads ON, and closes
within three ``clk`` cycles after ``STATE`` reads DOWN_DRAIN. The ``clk``
domain samples the run request through a two-stage synchronizer that
``rst_n`` does not clear, and it never opens acceptance while the request it
samples is low. The result queue is empty in every state but ON and DOWN_DRAIN, so ``res_valid``
is low while the tiles are off or in reset. APB answers in every state. The partial-sum clamps open only for a valid
result while the tiles run. The clamps on the tiles' test outputs open only
while ``test_mode`` is high.

``pwr_good`` falling while the state is ON is a supply fault. The controller
does not react to it, and the results are then undefined.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset alone
     - effect
   * - ``rst_n``
     - Clears the pipeline, the result queue and the stall logic, and the
       ``clk`` side of the power handshake, which closes the clamps and
       resets the tiles. Vectors in flight are lost, and ``res_valid`` falls
       at the first ``clk`` edge after ``rst_n`` asserts (a result taken at
       that edge is delivered). Weights already written are kept. A weight
       beat for tile ``t`` is written once the pipeline has moved at
       ``2t + 3`` edges after the edge that accepted it. Stalled edges do
       not count, and the first edge after ``rst_n`` asserts counts if the
       pipeline moves at it. A beat still short of its count at that edge
       is lost, and its weight keeps the earlier value. The power
       controller, ``pwr_req`` and ``CONTROL.POWER_ON`` are not affected.
       After release, if the state is ON, the ``clk`` domain repeats the
       16-cycle tile reset, then opens the clamps and acceptance, so
       ``act_ready`` rises between 18 and 32 ``clk`` cycles after ``rst_n``
       rises. In test mode ``rst_n`` leaves the tiles running and their
       test state as it is until test mode ends, and that state is
       undefined afterwards.
   * - ``presetn``
     - Resets the APB interface and the ``TEST`` register. ``apb_pready`` is
       low while it is asserted. Traffic on the ``clk`` ports, the power
       state, ``pwr_req`` and ``CONTROL`` are not affected. An access in the
       first ``pclk`` cycle after release completes normally.
   * - ``trst_n``
     - Resets the star channel and window registers of the channel fabric,
       the compare ring collector, ``chan_out`` and the ``FAIL`` bits.
       Functional traffic is not affected. The fabric's registers take
       ``trst_n`` through a ``tclk`` synchronizer as a synchronous reset,
       and ``tclk`` runs only in shift. So at the first ``tclk`` edge after
       ``trst_n`` asserts the tiles still step with the fabric's earlier
       values, and the star channels and window of the first two ``tclk``
       edges after ``trst_n`` rises are ignored, the first shift after a
       cold reset included. ``FAIL`` clears at the next core clock edge (a
       ``clk`` edge outside test mode, a shift edge in test mode) and reads
       0 two ``pclk`` edges later.
   * - ``rst_n`` and ``presetn`` both low
     - Cold reset: the power controller returns to OFF with ``pwr_req`` low
       and ``POWER_ON`` = 0. A cold reset is any time at which ``rst_n``
       and ``presetn`` are both low, in whichever order they assert and
       release.

At power-on, ``rst_n``, ``trst_n`` and ``presetn`` are asserted together as a
cold reset and held until each of ``clk``, ``tclk`` and ``pclk`` has had two
rising edges. Every output is undefined until then.

A reset asserted in the middle of a transfer cancels it: the transfer that the
edge would have completed does not take place, since ready is already low.

Test
----

Test mode is entered with ``test_mode`` high, after the tiles have been powered
up through APB, with no traffic and while ``STATUS.RUNNING`` reads 1, so not
during the tile reset that follows ``rst_n``. In test mode the power state is held: the
tiles stay powered, their reset is released, and the clamps on their test
outputs are open. ``pwr_req`` stays high. The power controller sees
``test_mode`` through a two-stage ``pclk`` synchronizer and takes no step
while it reads high, so ``STATE`` stays ON and a write of ``POWER_ON`` = 0 in
test mode starts the power-down once test mode has ended. Such a write must
not complete within two ``pclk`` cycles after ``test_mode`` rises, since the
power-down could then begin before the state is held.

A shift leaves every scanned register of each tile whose window is open
unknown, its weights included, and with ``TOP_CHAINS`` every scanned register
of the top (the input, skew spine, stall and output queue registers). After
test mode, assert ``rst_n`` and write every weight in use before the first
vector.

The core clock of the tiles and of the top's datapath is ``clk`` outside test
mode. In test mode it is ``tclk`` while ``test_se`` is high. After
``test_se`` falls, a two-stage synchronizer on ``clk`` sees the fall, and the
controller releases exactly two ``clk`` pulses (launch and capture) at the
fourth and fifth ``clk`` edges after the synchronizer output falls. ``tclk``
must be low and stopped while ``test_se`` is low, and ``clk`` must run. The
scan enable therefore has at least five ``clk`` periods to settle before the
launch pulse.

``TEST`` can be written at any time outside test mode, where ``test_se`` is
low and nothing uses it. In test mode it is written only while ``test_se`` is
high and ``tclk`` is stopped, and ``tclk`` stays stopped for at least one
``tclk`` period (4 ns) after the ``pclk`` edge that completes the write. Its
fields, ``TOP_CHAINS`` above all, which qualifies the scan enable of the top's
chains along the whole row, then settle before the next shift edge. For the
same reason ``presetn`` is not asserted in test mode, since it clears
``TEST`` at a ``pclk`` edge.

Each tile holds a decompressor, a mask, a compactor and a comparator, and its
internal scan chains lie between the decompressor and the compactor. The
channel fabric connects the tester channels to the tiles in one of two ways,
chosen by ``test_daisy``.

Star (``test_daisy`` = 0)
   ``chan_in`` is registered once and broadcast to every tile in
   ``TEST.GROUP``. A tile's shift window is ``test_se``, registered alike,
   for a tile in the group. Tiles outside ``GROUP`` see 0 on their channels
   and a closed window. ``chan_out`` is the registered ``chan_out`` of tile
   ``TEST.OBSERVE``. The star registers keep their values while ``tclk`` is
   stopped, so at the first shift edge of a pattern or of a test session the
   tiles of the group step with the channels and window registered at the
   last shift edge before it (0 and a closed window after ``trst_n``).

Daisy (``test_daisy`` = 1)
   ``chan_in`` goes to tile 0 without a register, and each tile relays its
   channels and window to the next after one register. The window of tile 0
   is high at the first ``TEST.SHIFT_LEN`` shift edges of each pattern. Its
   counter runs on the core clock and restarts at every core clock edge with
   ``test_se`` low, so at the two capture pulses between patterns and at
   every ``clk`` edge outside test mode. Tile ``t`` steps at shift edges
   ``t + 1`` to ``t + SHIFT_LEN`` of a pattern, on the channels presented
   before edges 1 to ``SHIFT_LEN``. A daisy pattern therefore carries seven
   cycles of padding after its data, with ``test_se`` high throughout. Every
   window is closed outside test mode, so the relays hold closed windows at
   the first shift edge of a test session once ``clk`` has run for eight
   cycles outside test mode, and at the first shift edge of every later
   pattern. Nothing from before is then stepped. ``chan_out`` is the
   registered ``chan_out`` of tile 7. ``SHIFT_LEN`` is written only before
   the first shift edge of a pattern.

With ``TEST.TOP_CHAINS`` = 1 the top's own chains shift, with scan inputs
``chan_in[7:0]``, and ``chan_out`` shows their outputs. The tiles' windows are
then 0.

Tile test logic
^^^^^^^^^^^^^^^

The window ``w`` is the tile's ``chan_win_in`` pin. A tile steps only in
cycles with ``test_se`` and ``w`` high. ``MASK_LOAD`` reaches the tile as
``test_mask_load``.

Decompressor
   A 32-bit register ``D``, cleared by the tile reset. In each step with
   ``test_mask_load`` low::

      f  = D[31] ? 32'h0040_0007 : 0
      D' = {D[30:0], 1'b0} ^ f ^ inject
      inject has chan_in[c] at bit 8c, for c = 0..3, and 0 elsewhere

Phase shifter
   Chain input ``n`` (0 to 63), with ``h = n / 32`` (0 or 1), is
   ``D[n % 32] ^ D[(n + 5 + 4h) % 32] ^ D[(n + 13 + 9h) % 32]``. The two
   halves use tap distances 5 and 13, and 9 and 22, so every chain gets its
   own set of three taps and no two chains receive the same stream.

Mask
   A 64-bit register ``M``, cleared by the tile reset. In each step with
   ``test_mask_load`` high, ``M' = {M[59:0], chan_in[3:0]}``, and nothing else
   steps. ``M[n]`` = 1 masks chain ``n``.

Compactor
   ``C[b]`` is the XOR over the chains ``n`` with ``n % 4 = b`` of the chain
   output ANDed with ``~M[n]``.

Comparator
   In each step with ``test_mask_load`` low, a difference between ``C`` and
   ``chan_in[7:4]`` sets the sticky fail. The fail is cleared by the tile
   reset only.

Channel output
   At each edge the tile registers ``chan_out``: ``chan_in`` in daisy mode,
   ``{C ^ chan_in[7:4], C}`` in star mode. ``chan_win_out`` is ``chan_win_in``
   after one register, in both modes. Both registers run whenever the core
   clock runs.

In the RTL each chain output is the chain input (chains of length zero), so
``C`` is a function of ``D`` and ``M``. After scan insertion the 64 chains are
within one flip-flop of each other in length (about 34 at ``DEPTH`` 6; the
scan stage reports the exact figure), and chain ``n`` ends at its last
flip-flop. In daisy mode ``SHIFT_LEN`` is set to the longest chain.

In test mode the tile's input boundary registers keep their value at a
capture pulse, so a tile is tested alone. The output boundary registers
capture as usual. The tile treats ``advance`` as high in test mode.

Compare ring
^^^^^^^^^^^^

Each tile has a ring register, which at each core clock edge loads the sticky
fail when ``test_ring_load`` is high and ``ring_in`` otherwise. The top runs
the ring in test mode on the core clock: one load cycle, then eight shift
cycles, repeated. It feeds 0 into tile 0 and collects tile 7's ``ring_out``,
so after a round the collector holds the fail of tile ``7 - i`` in shift cycle
``i``. A collected fail sets ``FAIL[t]``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - vector and weight beat at the same edge
     - the beat applies to the vector
   * - beat to the set in use
     - vectors accepted at or after the beat's edge use the new weight
   * - two beats to one address
     - the later one wins
   * - ``POWER_ON`` written during a sequence
     - the sequence completes, then the new value is followed
   * - ``POWER_ON`` = 0 with vectors in flight
     - acceptance closes, all accepted vectors are delivered, then power
       drops
   * - ``POWER_ON`` = 1 before ``pwr_good`` has fallen
     - ``pwr_req`` rises only after ``pwr_good`` is seen low
   * - ``rst_n`` during a power sequence
     - The steps that wait on the ``clk`` domain (UP_RUN to ON, DOWN_DRAIN to
       DOWN_WAIT) wait for the release, unless the ``clk`` domain had
       answered before ``rst_n`` asserted. The other steps go on, and the
       power controller, ``pwr_req`` and ``POWER_ON`` are not reset.
   * - ``POWER_ON`` = 0 written in test mode
     - ``STATE`` stays ON and ``pwr_req`` high, and the power-down begins
       when test mode ends
   * - APB write of ``TEST`` in test mode with ``test_se`` low, or with
       ``tclk`` running or starting within 4 ns of the write
     - not allowed, the fabric's behaviour is then undefined
   * - ``FAIL`` read while the ring collects
     - returns the synchronized bits as they stand before the ``pclk`` edge
       that ends the setup phase, bits only rise until ``trst_n``

Verification
------------

The testbench checks the cluster at its ports against this specification. The
``clk`` edge at which ``act_ready`` rises within the window of 18 to 32 cycles
after ``rst_n`` is not specified, so the 16-cycle tile reset is seen at the
ports only through that window. The behaviour of the cluster is not specified
while ``test_se`` is high with ``test_mode`` low, or in test mode while vectors
or weight beats are in the pipeline or operands are offered.
A load of a tile's datapath register outside a valid slice, as at a tile reset
during a stall, is not seen at the ports, because these registers reach them
only through valid results and each stage is loaded for a slice before that
slice reads it.
