Interface
=========

Chinook-ADCCAL sits between the 64-way interleaved ADC and the DSP. This note gives
what is seen at the ports of ``adccal_top`` and ``adccal_part`` and in the
configuration registers, cycle by cycle where it matters, so that the design can be
verified from it. Sizes and the pipeline are derived in the specification.

Conventions
-----------

* Every sample, coefficient and reference word is two's complement.
* Sample ``s`` of a ck_adc cycle (0 to 63, in time order) is taken by group
  ``g = s mod 4``, sub-converter ``k = s div 4``. Partition ``u_part<g>`` serves group
  ``g`` and corrects sub-converter ``k`` in its lane ``k``.
* ``GAIN_WIDTH`` is 8, so ``F`` is 10. It is a constant of the package ``adccal_pkg``, and the
  partitions take no parameter.
* The top's phase counter numbers the ck_adc edges 0 to 3. A ck_div4 edge is the
  ck_adc edge at which the counter moves to 0. A ck_div2 edge is one at which it
  moves to 0 or 2. Every divided edge is a ck_adc edge, and all five instances share
  one phase.
* "Edge" below means a rising edge of the named clock. A signal "in cycle n" is the
  value that the edge ending cycle n samples.
* Release 2.0 has the function of release 1.1 at a faster ck_adc. Release 2.1 is
  release 2.0 with a configuration error flag and a new ``ID``. What is marked release
  1.1 holds in every later release, what is marked release 2.0 holds in release 2.1
  too, and what is marked release 2.1 holds there alone.

Pin orders
----------

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - content
   * - ``adc_data[511:0]``
     - ``[128*g + 8*k +: 8]``
     - group ``g``, sub-converter ``k``
   * - ``dsp_data[1023:0]``
     - ``[256*g + 128*h + 8*k +: 8]``
     - group ``g``, sub-converter ``k``, earlier (``h`` = 0) or later (``h`` = 1)
       ck_adc cycle of the ck_div2 cycle
   * - partition ``adc_data[127:0]``
     - ``[8*k +: 8]``
     - sub-converter ``k`` of its group
   * - partition ``corr_data[255:0]``, ``buf_data[255:0]``
     - ``[128*h + 8*k +: 8]``
     - as ``dsp_data``, for its group
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``[8*g + i]``, ``[32 + j]``
     - chain ``i`` of partition ``g``, chain ``j`` of the top

On the south edge the ``adc_data`` pins run west to east in bit order, so that each
partition's 128 bits lie under it. On the north edge the ``dsp_data`` pins do the same
over their partitions.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``ck_adc``
     - in
     - 1
     -
     - southwest corner
     - ADC clock, 888.9 ps (800 ps in release 2.0)
   * - ``ck_scan``
     - in
     - 1
     -
     - west
     - scan shift clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - selects ck_scan, opens the divider gates, holds the forwarded clocks low
   * - ``scan_en``
     - in
     - 1
     - ck_scan
     - west
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - ck_scan
     - west
     - scan chains
   * - ``adc_data``
     - in
     - 512
     - ck_adc
     - south
     - 64 samples a cycle
   * - ``ref_valid``
     - in
     - 1
     - ck_adc
     - west
     - a reference word is on ``ref_data``
   * - ``ref_first``
     - in
     - 1
     - ck_adc
     - west
     - the word sampled position 0 (read with ``ref_valid``)
   * - ``ref_data``
     - in
     - 10
     - ck_adc
     - west
     - reference word, full scale equal to a sample's times 4
   * - ``dsp_data``
     - out
     - 1024
     - ck_div2
     - north
     - 128 corrected samples a ck_div2 cycle
   * - ``div_sync``
     - out
     - 1
     - ck_adc
     - north
     - high in the ck_adc cycle that follows a ck_div4 edge (in reset, also after an
       edge that ck_div4 skips)
   * - ``trim_clk``
     - out
     - 1
     - ck_div4
     - south
     - forwarded ck_div4, low while ``test_mode`` is 1
   * - ``trim_data``
     - out
     - 4
     - ck_div4
     - south
     - serial trim frames, one lane a group
   * - ``trim_load``
     - out
     - 4
     - ck_div4
     - south
     - high with the last bit of a frame, low while ``test_mode`` is 1
   * - ``cfg_clk``
     - out
     - 1
     - ck_div4
     - east
     - forwarded ck_div4, low while ``test_mode`` is 1
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 32
     - ck_div4
     - east
     - request words
   * - ``cfg_in_ready``
     - out
     - 1
     - ck_div4
     - east
     - request taken when valid and ready are both 1 at an edge
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 32
     - ck_div4
     - east
     - response words
   * - ``cfg_out_ready``
     - in
     - 1
     - ck_div4
     - east
     - response taken when valid and ready are both 1 at an edge

Every port on ck_div4 is launched and sampled at ck_div4 edges, and its partner times
it from ``cfg_clk`` or ``trim_clk``. Port budgets, drivers and loads are in the
specification's constraints section.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``ck_adc``
     - in
     - 1
     -
     - the partition's only clock pin
   * - ``sync_rst_n``
     - in
     - 1
     - ck_adc
     - reset, active low, from the top's reset register
   * - ``sync_phase``
     - in
     - 1
     - ck_adc
     - phase pulse from the top (see Clocks and phase)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static, ck_scan
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ck_scan
     - scan chains, outputs 0 in the RTL until stitched
   * - ``adc_data``
     - in
     - 128
     - ck_adc
     - the group's 16 samples
   * - ``corr_data``
     - out
     - 256
     - ck_div2
     - 32 corrected samples a ck_div2 cycle, north edge, to ``dsp_data``
   * - ``buf_data``
     - out
     - 256
     - ck_div2
     - the same samples from the same registers, west edge, to the group's buffer
       macros
   * - ``upd_valid``, ``upd_lane``
     - in
     - 1, 4
     - ck_div4
     - one LMS update for lane ``upd_lane``
   * - ``upd_err_neg``, ``upd_err_zero``
     - in
     - 1, 1
     - ck_div4
     - error ``e`` below zero, error taken as zero
   * - ``upd_slope_neg``, ``upd_slope_zero``
     - in
     - 1, 1
     - ck_div4
     - slope below zero, slope zero
   * - ``upd_sample_neg``, ``upd_sample_zero``
     - in
     - 1, 1
     - ck_div4
     - sample below zero, sample zero
   * - ``reg_valid``, ``reg_write``
     - in
     - 1, 1
     - ck_div4
     - one register access, write when ``reg_write`` is 1
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 16
     - ck_div4
     - address and write data
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 16
     - ck_div4
     - read data
   * - ``skew_valid``, ``skew_lane``, ``skew_trim``
     - out
     - 1, 4, 6
     - ck_div4
     - a new skew trim for lane ``skew_lane``
   * - ``skew_busy``
     - in
     - 16
     - ck_div4
     - the writer holds an unsent trim of that lane

Sample path
-----------

The partition captures ``adc_data`` at every ck_adc edge. A sample captured at an edge
where the phase counter moves to 0 or 2 is the earlier half (``h`` = 0) of a ck_div2
cycle and leaves on ``corr_data`` 6 edges later. A sample captured at an edge where
the counter moves to 1 or 3 is the later half (``h`` = 1) and leaves 5 edges later.
Both leave at the same ck_div2 edge, and ``corr_data`` changes only at ck_div2 edges.
``dsp_data`` is ``corr_data`` of the four partitions, through buffers. ``buf_data``
equals ``corr_data`` at every moment. It leaves by the west edge so that the 256 write
bits of each group reach its macros over the macro column, and the north channel
carries only the DSP bits and the register and update buses.

Each lane computes

.. code-block:: none

   d = x - offset                                   9-bit signed
   y = sat8((d * (2**F + gain) + 2**(F-1)) >>> F)    F = GAIN_WIDTH + 2

where ``x`` is the sample, ``>>>`` shifts right arithmetically and ``sat8`` clamps to
-128..127. ``offset`` is the lane's offset register as it stands in the cycle after
the capture of ``x``, and ``gain`` the gain register as it stands in the cycle after
that. When
an update moves both, one sample can therefore see the old offset with the new gain.
A change is counted as in use from the first sample that sees both new values.

The latency figure ``adc_to_dsp_cycles`` counts ck_adc edges from the edge that
captures a sample on ``adc_data`` to the first edge at which it can be captured from
``dsp_data``. It is 7 for ``h`` = 0 and 6 for ``h`` = 1, in every partition.

Calibration
-----------

Reference words
^^^^^^^^^^^^^^^

A word is taken at every ck_adc edge where ``ref_valid`` is 1. Its position ``p`` is 0
when ``ref_first`` is 1, and otherwise one more than the previous word's, modulo 64.
The cycle in which the word's instant was sampled is anchored at each ``ref_first``:

* the instant's cycle of a ``ref_first`` word is its capture edge minus
  ``REF_LATENCY``;
* every later word's cycle is the previous word's plus 16, or plus 17 when ``p`` wraps
  from 63 to 0.

Arrival times of later words are not used, so a conversion delay that is not a whole
number of cycles does not move the instant. The sample of position ``p`` is group
``p mod 4``, sub-converter ``p div 4`` of that cycle. Its neighbours ``p - 1`` and
``p + 1`` are position 63 of the previous cycle for ``p`` = 0, and position 0 of the
next cycle for ``p`` = 63.

A word is used only when all of these hold at its capture edge:

* ``CTRL.FREEZE`` is 0;
* a ``ref_first`` word has been captured since the last reset of either kind and the
  last write of ``REF_LATENCY``;
* more than ``REF_LATENCY + 12`` ck_adc cycles have passed since the capture of the
  first such ``ref_first`` word, which itself is never used.

A word captured at the ck_div4 edge that loads ``REF_LATENCY`` belongs before the
write, so it is used if the old wait is over, its instant is counted with the old
value, and the wait then starts again. Words captured in the ck_div4 cycle after that
edge are not used. Of the ``ref_first`` words among them, only one captured at the
ck_div4 edge that ends the cycle starts the new wait. One captured at an earlier edge
sets the position and the instant but starts no wait.

The ADC flags position 0 of every sweep. Later ``ref_first`` words re-anchor the
instant and are used like any other word, and the wait does not start again.

Signs
^^^^^

For a used word ``r`` at position ``p`` with corrected samples ``y[p-1]``, ``y[p]``,
``y[p+1]`` (the samples as they left on ``dsp_data``):

.. list-table::
   :header-rows: 1

   * - quantity
     - negative flag
     - zero flag
   * - error ``e = r - 4*y[p]``
     - ``e < 0``
     - ``e == 0``, or ``y[p]`` is 127 or -128
   * - slope ``y[p+1] - y[p-1]``
     - below 0
     - equal to 0
   * - sample ``y[p]``
     - below 0
     - equal to 0

The aligner sends one update to partition ``p mod 4`` with ``upd_lane = p div 4``.
The ADC must send its words 16 or 17 ck_adc cycles apart, as its sweep gives them, so
each partition gets an update every 16 or 17 ck_div4 cycles in steady operation, and
never two within 4 ck_div4 cycles. Words closer together are outside this
specification.

LMS updates
^^^^^^^^^^^

Each coefficient is the top bits of a saturating accumulator with 15 more fraction
bits. The step of class ``c`` is ``2**MU_c`` accumulator LSBs (``MU_c`` = 15 is one
coefficient LSB). An update moves:

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - move
   * - offset
     - not ``err_zero``
     - ``+step`` if ``err_neg``, else ``-step`` (offset -= mu sign(e))
   * - gain
     - not ``err_zero``, not ``sample_zero``
     - ``+step`` if ``err_neg == sample_neg``, else ``-step``
   * - skew
     - not ``err_zero``, not ``slope_zero``, lane not busy
     - ``+step`` if ``err_neg == slope_neg``, else ``-step``

An accumulator that would pass its largest or smallest value stays there. A skew lane
is busy while ``skew_busy`` for it is high, and also from the cycle in which the
partition sends its trim on ``skew_valid`` until ``skew_busy`` has been seen high and
then low. The partition registers ``skew_busy`` once, so the wait ends at the ck_div4
edge after the one that samples it low. An update sampled at the edge that samples
``skew_busy`` low still finds the lane busy, and one sampled at the next edge does not.
A trim that only the writer marked pending (after ``rst_n`` or a calibration reset)
starts no wait, so the lane is busy only while its registered ``skew_busy`` is high.
A positive trim delays the sub-converter's sampling instant, which with the skew move
above drives the skew error to zero.

Timing of one update in the partition: ``upd_*`` is sampled at ck_div4 edge ``n``;
the accumulators hold the result after edge ``n + 1``; the lane's ck_adc coefficient
register loads it at the first ck_adc edge after ``n + 1``; ``skew_valid`` is high in
the cycle after edge ``n + 1`` when the skew coefficient changed. The figure
``ref_to_coef_cycles`` counts ck_div4 cycles, rounded up, from the edge that captured
the reference word to the capture edge of the first sample corrected with the new
offset or gain. It is at most 10.

Trim frames
^^^^^^^^^^^

The trim writer keeps a copy and a pending bit for each of the 64 sub-channels. A
``skew_valid`` from partition ``g`` writes the copy of ``(g, skew_lane)`` and sets its
pending bit. Each group has its own serial lane, ``trim_data[g]`` and
``trim_load[g]``, which sends pending trims round-robin from the sub-converter after
the one last sent. After ``rst_n`` each lane starts at sub-converter 0. A frame cut by
a calibration reset counts as the last one sent. A frame takes 10 ck_div4 cycles: the
sub-converter number ``k[3:0]`` then the trim ``t[5:0]``, most significant bit first,
one bit a cycle.
``trim_load[g]`` is high with the tenth bit, and the ADC applies the last ten bits at
the ``trim_clk`` edge that samples it. The pending bit clears when the frame starts,
and ``skew_busy[k]`` of partition ``g`` is high while the bit is set or the frame is on
the wire. Frames may follow each other without a gap.

The figure ``trim_to_adc_cycles`` counts ck_div4 cycles from the edge that captured
the reference word to the ``trim_clk`` edge that applies the resulting trim. With at
most one other trim of the group pending or on the wire from the capture of the word
to the application of its trim, it is at most 28. In release 1.1 the figure
holds for trims that see ``TRIM_CTRL.HOLD`` at 0 from the capture of their reference
word to their application.

Trim hold (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 adds ``TRIM_CTRL.HOLD``, which keeps the ADC's delay lines still while
offset and gain calibration goes on. ``HOLD`` loads at the ck_div4 edge that queues the
response of the write to ``TRIM_CTRL``. With the response queue empty, the response is
valid in the cycle after that edge. While ``HOLD`` is 1 no frame starts on any of the
four lanes. A frame may still start at the edge that loads ``HOLD``, and a frame on the
wire completes with its ``trim_load``. The last ``trim_load`` is therefore high at
most 10 ck_div4 cycles after the first cycle in which the response is valid.

During a hold the writer behaves as before in every other respect:

* ``skew_valid`` writes the copy and sets the pending bit, and ``skew_busy`` is high
  for a pending sub-channel, so its bank takes no skew step. A step that leaves the
  coefficient's top bits unchanged goes on. Each skew coefficient therefore changes at
  most once while ``HOLD`` is 1, by one LSB, unless a register write sets it.
* Offset and gain updates go on.
* ``STATUS.TRIM_BUSY`` reads 1 while any trim is pending.

When ``HOLD`` returns to 0, frames may start from the next edge, and each lane goes on
round-robin from the sub-converter after the last one it sent. Only the last value
written to a copy during the hold is sent.

Configuration
-------------

Requests and responses
^^^^^^^^^^^^^^^^^^^^^^

Each request is one word on ``cfg_in_data``, and each gives exactly one response word
on ``cfg_out_data``, in request order.

.. list-table::
   :header-rows: 1

   * - bits
     - request
     - response
   * - ``[31:30]``
     - ``OP``: 1 write, 2 read; 0 and 3 are refused
     - ``OP`` of the request
   * - ``[29]``
     - ignored
     - ``ERR``: the request was refused and changed nothing (in release 2.1, nothing
       except setting ``STATUS.CFG_ERR``)
   * - ``[28]``
     - ignored
     - 0
   * - ``[27:24]``
     - ``TARGET``: 0 to 3 partition, 4 every partition (write only), 8 top
     - ``TARGET`` of the request
   * - ``[23:16]``
     - ``ADDR``
     - ``ADDR`` of the request
   * - ``[15:0]``
     - write data
     - read data, 0 for a write or a refused request

A request is refused for an unknown ``OP`` or ``TARGET``, a read of target 4, an
address that the map below lacks (``TRIM_CTRL`` is refused in release 1.0), a write to
a read-only register, or a ``REF_LATENCY`` above 203 (225 from release 2.0), compared
as a 16-bit value. Other writes take the bits of their field and ignore the rest (a
write of 0xFF7F, which is -129, to ``GAIN[k]`` reads back 127, and a write of 32 to
``OFFSET[k]`` reads back -32). In release 2.1 every refused request sets
``STATUS.CFG_ERR`` (section Configuration error flag).

The decoder takes one request at a time and holds two responses. ``cfg_in_ready`` is 0
while a request is in progress, while both response slots are full, and in reset, and
1 at every other time. A request may change or be withdrawn until the edge that takes
it. With ``cfg_out_ready`` held at 1, a response is valid within 8 ck_div4 cycles of
the edge that takes its request.

A write to a top register takes effect at the ck_div4 edge that queues its response.
A partition write takes effect, and a calibration reset acts in the aligner, the trim
writer and every partition, two ck_div4 edges after that edge.

Top registers (target 8)
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - 15:0
     - RO
     - 0xAC01
     - block identity, 0xAC02 in releases 1.1 and 2.0 and 0xAC03 in release 2.1
   * - 0x01
     - ``CTRL``
     - 0 ``FREEZE``
     - RW
     - 1
     - 1 stops new reference words at the aligner's input
   * -
     -
     - 1 ``CAL_RESET``
     - W1
     - 0
     - writing 1 resets the calibration state for one ck_div4 cycle; reads 0
   * - 0x02
     - ``REF_LATENCY``
     - 7:0
     - RW
     - 0
     - ck_adc cycles from a sample's capture to its reference word's, 0 to 203
       (0 to 225 in release 2.0, ``REF_LATENCY_MAX`` of the package)
   * - 0x03
     - ``STATUS``
     - 0 ``ALIGNED``
     - RO
     - 0
     - the wait after ``ref_first`` is over and words can be used
   * -
     -
     - 1 ``TRIM_BUSY``
     - RO
     - 1
     - some trim is pending or on the wire, held or not
   * -
     -
     - 2 ``CFG_ERR``
     - RO
     - 0
     - release 2.1: a request was refused after the last read of ``STATUS``, which
       clears it (section Configuration error flag). Bits 15:3 read 0.
   * - 0x04
     - ``TRIM_CTRL``
     - 0 ``HOLD``
     - RW
     - 0
     - from release 1.1 on: 1 starts no trim frame (section Trim hold); bits 15:1 are
       ignored on a write and read 0

Partition registers (targets 0 to 3, and 4 for writes)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00 + k
     - ``OFFSET[k]``
     - 5:0
     - RW
     - 0
     - offset coefficient of lane ``k``, read sign-extended
   * - 0x10 + k
     - ``GAIN[k]``
     - GAIN_WIDTH-1:0
     - RW
     - 0
     - gain coefficient of lane ``k``, in units of ``2**-F``, read sign-extended
   * - 0x20 + k
     - ``SKEW[k]``
     - 5:0
     - RW
     - 0
     - skew trim of lane ``k``, read sign-extended
   * - 0x30
     - ``MU``
     - 3:0, 7:4, 11:8
     - RW
     - 0x0999
     - step exponents for offset, gain and skew
   * - 0x31
     - ``CAL_CMD``
     - 0
     - W1
     - 0
     - calibration reset, written by the decoder for ``CTRL.CAL_RESET``. A write of 1
       to a partition, or to target 4, clears the accumulator fractions of the
       partitions written, as a calibration reset does there, and the update that they
       sample at the edge at which the write takes effect is dropped. It does not reach
       the aligner or the trim writer. Reads 0.

A write of a coefficient sets its accumulator to the value with zero fraction. A write
of ``SKEW[k]`` sends ``skew_valid`` for lane ``k`` whether or not the value changed.
On the partition bus a request is sampled at ck_div4 edge ``n``; a write takes effect
at edge ``n + 1``, and a read returns ``reg_rvalid`` and ``reg_rdata`` in the cycle
after edge ``n + 1``.

Configuration error flag (release 2.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.1 adds ``STATUS.CFG_ERR``, so that a master that posts writes without
checking each response can see with one read that a request was refused.

* ``CFG_ERR`` is set at the ck_div4 edge that queues the response of a refused
  request, for every cause of refusal in section Requests and responses. A write to
  ``STATUS`` is refused and therefore sets it.
* It is cleared at the edge that queues the response to a read of ``STATUS`` (``OP``
  2, ``TARGET`` 8, ``ADDR`` 0x03). That response carries the value from before the
  clear.
* ``rst_n`` clears it with every other register. A calibration reset and writes to
  ``TRIM_CTRL`` leave it as it is.

The decoder takes one request at a time, so a set and a clear never fall on the same
edge. ``ALIGNED`` and ``TRIM_BUSY`` are as in release 2.0.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write to a partition in the cycle in which an LMS update is applied
     - the write takes effect and that update is dropped whole
   * - register read of a coefficient in the cycle in which an update moves it
     - the value before the update
   * - update in the aligner or in a partition's input stage when a calibration reset
       acts
     - the update is dropped
   * - reference word while ``FREEZE`` is 1, in either reset, or inside the wait
     - counted for position and cycle, not used
   * - ``cfg_out_ready`` held at 0
     - two responses queue, then ``cfg_in_ready`` stays 0 and no request is lost
   * - ``skew_valid`` for a sub-channel whose frame is on the wire
     - the frame completes with the old value, and the new one is sent after it
   * - calibration reset while a frame is on the wire
     - the frame is cut short without ``trim_load``, and every sub-channel is sent
       again
   * - write of ``HOLD`` = 1 whose response is queued at the edge at which a frame
       starts (release 1.1)
     - that frame starts and completes with its ``trim_load``, at most 10 ck_div4
       cycles after the response's first valid cycle, and no later frame starts
   * - ``CTRL`` write for ``FREEZE`` during a hold (release 1.1)
     - ``FREEZE`` changes, ``HOLD`` stays 1 and no frame starts
   * - ``CTRL`` write for ``CAL_RESET`` during a hold (release 1.1)
     - a frame on the wire is cut short without ``trim_load``, all 64 trims are
       marked pending, ``HOLD`` stays 1 and no frame starts until it is written 0
   * - ``SKEW[k]`` write during a hold (release 1.1)
     - the copy takes the value and is pending, no frame starts, and the last value
       written is sent once after the hold
   * - ``rst_n`` during a hold (release 1.1)
     - ``HOLD`` clears with every other register, and the 64 zero trims are sent as
       after any ``rst_n``
   * - request to ``TRIM_CTRL`` in the first cycle after a reset ends (release 1.1)
     - taken like any other request
   * - read of ``STATUS`` queued behind a refused request's response (release 2.1)
     - returns ``CFG_ERR`` = 1 and clears it, whether or not the refused request's
       response has left the queue
   * - refused request after a read of ``STATUS`` (release 2.1)
     - the read returns the value from before the refusal, and ``CFG_ERR`` is 1 after
       the refusal
   * - two reads of ``STATUS`` with no refused request between them (release 2.1)
     - the second returns ``CFG_ERR`` = 0
   * - refused request before or during ``rst_n`` (release 2.1)
     - ``CFG_ERR`` is 0 when the reset ends
   * - refused request before or during a calibration reset (release 2.1)
     - ``CFG_ERR`` is 1 after the calibration reset, and the next read of ``STATUS``
       returns 1
   * - read of ``STATUS`` in the first cycle after ``rst_n`` ends (release 2.1)
     - ``CFG_ERR`` is 0 and the other bits are as in release 2.0, so the read returns
       0x0002 (``TRIM_BUSY`` is 1 while the 64 zero trims go out)
   * - read of ``STATUS`` in the first cycle after a calibration reset ends (release
       2.1)
     - ``CFG_ERR`` has its value from before the calibration reset, and the other bits
       are as in release 2.0
   * - refused request in the first cycle after either reset ends (release 2.1)
     - sets ``CFG_ERR`` as at any other time

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - cause
     - what it does
   * - ``rst_n``
     - pin low for at least 2 ck_adc cycles (1.78 ns, 1.6 ns in release 2.0)
     - every register to its reset value (``HOLD`` to 0 in release 1.1, ``CFG_ERR`` to 0
       in release 2.1), coefficients and accumulators to 0, every
       trim copy to 0 and pending, so that the ADC's delay lines are sent 0
   * - calibration reset
     - write of 1 to ``CTRL.CAL_RESET``
     - accumulator fractions to 0 with the coefficients kept, the aligner's pipeline
       and wait cleared, the trim writer's frames stopped and all 64 trims marked
       pending with their copies kept, ``HOLD`` unchanged in release 1.1 and
       ``CFG_ERR`` unchanged in release 2.1

``rst_n`` is synchronized to ck_adc in the top. The internal reset follows it within 3
ck_adc edges, lasts 12 ck_adc cycles after the synchronized ``rst_n`` rises, and ends
at a ck_div4 edge. The phase counters and the dividers run through reset, and the
master counter clears once, at the first edge after the synchronized ``rst_n`` rises,
so each domain sees at least two of its own edges in reset after the clear. While in reset,
``cfg_in_ready``, ``cfg_out_valid`` and ``trim_load`` are 0. Counted in ck_adc edges from
``rst_n`` falling, ``trim_load`` is 0 in every ck_div4 cycle of the reset that starts at
edge 3 or later, and ``cfg_in_ready`` and ``cfg_out_valid`` are 0 from edge 8 on. A reset
after power-up or after test mode can start with the phase counters out of step. The
dividers then take the master counter's phase inside the reset and ck_div4 can skip one
edge, so in such a reset the three outputs are 0 only in the ck_div4 cycles that start
at edge 7 or later. A response can still be taken until ``cfg_out_valid`` falls.
Every other request and response in flight when ``rst_n`` falls is lost. ``dsp_data``
carries samples corrected with zero coefficients from the ck_div2 edge after reset
ends.
Every port accepts a transfer in the first cycle after its reset ends.

Clocks and phase
----------------

The top's master phase counter drives ``sync_phase``, which pulses once in every
ck_div4 cycle, in reset and out of it, so that a counter knocked out of step recovers
at the next pulse. Each instance, the top's own included, registers ``sync_rst_n`` and
``sync_phase`` once at its input. Its phase
counter loads 0 at an edge where the registered ``sync_phase`` is 1 and otherwise
counts up, so that all five counters hold the same value at every edge. ``div_sync``
is high in the ck_adc cycle that follows each ck_div4 edge.

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) ck_scan drives every register, the
divider gates are open and the forwarded clocks and ``trim_load`` are low. After test
mode the registers hold scan data, so functional operation starts again with
``rst_n`` low, as after power-up.
