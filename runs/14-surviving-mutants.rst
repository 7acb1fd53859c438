Surviving mutants of release 1.0
================================

The sign-off mutation check of release 1.0 left four survivors in the partition and
six in the top (run record 11). We ran the bench, coverage and mutant checks of both
levels again before any change and got the same survivors with the same numbers. The
RTL, constraints and flow are unchanged. The bench gained a directed run ``windows``,
and its model now decides a skew step near its lane's frame at the exact ck_div4 edge
of the update. Five survivors now fail that run. The other five cannot be seen at the
ports: three are proved equivalent, and two show only with inputs that the interface
excludes.

Skew-busy wait in the model
---------------------------

The interface fixes the wait. The partition registers ``skew_busy`` once, so after a
trim that the partition sent, an update sampled at the edge that samples
``skew_busy`` low still finds the lane busy, and one sampled at the next edge does
not. After a trim that only the writer marked (``rst_n`` or a calibration reset), the
lane is busy only while it samples ``skew_busy`` high.

The bench needs two edges for this, and it reads both at the ports:

* The update's edge. A moved offset is first used by the sample captured five ck_adc
  edges after the ck_div4 edge that sampled the update. The bench watches each lane
  whose offset an update moves, and takes the edge from the last sample that still
  uses the old offset and the first that uses the new one.
* The frame's end. This is the ``trim_clk`` edge that samples the lane's
  ``trim_load``. ``skew_busy`` is sampled low at the next ck_div4 edge.

A step whose lane is busy at the word's capture now waits for its update's edge. It is
then judged by the rule above, so a wrong step shows as a trim frame that should not
come or a missing one, and in every ``SKEW`` read-back. A step whose lane's last frame
ended eight or more edges before the word's capture is still applied at once. Its
update comes at least 15 edges after the capture, well past the window. Where the
offset did not move, the step is judged from the frames as before.

The directed run
----------------

``windows`` measures its delays at the ports and then places requests from them. All
of its words carry no error (four times the sample), except the words of the lanes
under test, so only those lanes move. Every measured delay must repeat for the rest of
the run.

* Skew-busy window. Two sweeps of ``SKEW`` writes (same value, so only a frame goes
  out) are placed before the words of every other lane. Each write's frame ends one
  edge before, at or one edge after the one that makes the update land at the edge
  that samples ``skew_busy`` low. Group 3 lane 5 is always among those placed at that
  edge.
* Writes that meet updates. ``OFFSET`` writes to another lane of the same partition
  are placed so that the partition bus samples them one edge before, at or after the
  update. An update that meets the write is dropped whole.
* The wait after ``rst_n``. After a reset every trim is sent again, marked by the
  writer alone. Two calibration resets cut group 3 lane 9's frames so that it is sent
  last. A fresh sweep then makes that lane's update land at the edge that samples
  ``skew_busy`` low, where it must step, and its ``SKEW`` is read back.

From the run's log::

    SKEW write to frame end 60 edges, request to partition bus 8 edges
    updates dropped by a meeting write: 11
    update edge 16 edges after a word captured in phase 0
    update edge 15 edges after a word captured in phase 1
    update edge 18 edges after a word captured in phase 2
    update edge 17 edges after a word captured in phase 3
    skew steps judged at their update's edge 48, held back by a busy lane 35; at the edge that samples skew_busy low 24 after a sent trim and 1 after a writer's mark, one edge later 12

The bench allows twelve runs, so ``latency0`` and ``latency203`` became one run,
``latency``, with a reset between the two. The bench keeps both tests under their old
names.

Mutants
-------

Mutant numbers are those of the sign-off runs. Partition mutants apply to all four
instances.

======== ======================================== ============================================================
mutant   change                                   result
======== ======================================== ============================================================
part 12  ``lms_bank.sv:220``, ``!skew_busy_q``    caught by ``windows``: an update at the edge that samples
         stuck at 1 for ``wait_fall_q``           ``skew_busy`` low steps and sends a frame that the model
                                                  does not expect
part 30  ``lms_bank.sv:217``, the set of          caught by ``windows``, as for 12
         ``wait_fall_q`` stuck at 0
part 96  ``lms_bank.sv:101``, ``~write_any``      caught by ``windows``: an update that meets an ``OFFSET``
         stuck at 1                               write moves its lane's offset on ``dsp_data``
part 103 ``clock_divider.sv:19``, phase bit 1     equivalent under the interface, see below
         held at 1 in test mode
top 0    ``lms_bank.sv:211``, ``wait_rise_q[9]``  caught by ``windows``: after ``rst_n`` the update at the
         of ``u_part3`` reset to 1                edge that samples ``skew_busy`` low takes no step, and the
                                                  ``SKEW`` read-back differs
top 7    ``ref_capture.sv:142``, bit 1 of         proved equivalent
         ``word_position - 1`` inverted
top 21   ``lms_bank.sv:221``, ``wait_fall_q[5]``  caught by ``windows``, as for part 12, in group 3 lane 5
         of ``u_part3`` not held
top 101  ``cfg_decoder.sv:116``, ``to_all``       proved equivalent
         stuck at 1 in the address refusal
top 102  ``ref_capture.sv:148``, the tap          equivalent under the interface, see below
         registers load at every edge
top 109  ``lms_accumulator.sv:21``, the           proved equivalent
         coefficient bits of ``u_part1`` lane 6
         gain not held by ``clear_fraction``
======== ======================================== ============================================================

Three mutants are proved equivalent by ``make check-mutant-proofs``. Each case under
``tests/cases/mutant_*`` writes the mutation into a copy of the RTL, synthesizes the
module from both copies, and has the equivalence checker prove them alike at the
module's ports, with registers free to differ where nothing reads them. For each
mutant a second case writes a mutation that does change an output, and the check must
find the difference. All six cases give their expected verdict, in 19 s.

* 7: only bits 5 to 2 of a tap position reach the read request. The group gives bits
  1 and 0, so the inverted bit 1 feeds nothing (proved on ``ref_capture``; bit 2
  inverted instead is found).
* 101: every request with an address above 0x31 that the mutant refuses is already
  refused, because its target is the top (address above 3) or no known target
  (proved on ``cfg_decoder``; the read refusal of target 4 mutated instead is found).
* 109: a calibration reset reaches the bank only as a ``CAL_CMD`` write. That write
  blocks the update step and loads no coefficient, so the coefficient bits hold in
  that cycle either way (proved on ``adccal_part`` with every accumulator mutated,
  which is stronger than the single lane; the fraction left uncleared instead is
  found).

Two mutants are equivalent only under the interface's operating rules:

* 102: the tap registers change only one edge after a word is captured. A separate
  probe on the RTL held every ``REF_LATENCY`` from 0 to 203, with and without a
  fractional conversion delay, for three sweeps each. The longest time a request waited
  for its read was 7 ck_adc edges, and no word was ever captured while one was waiting.
  With words 16 or 17 cycles apart, the registers therefore hold the same value at
  every read. Only a word that comes within a few edges of a used one tells the mutant
  apart, and the interface specification now states the word spacing as a rule for
  the ADC.
* 103: the mutated branch acts only while ``test_mode`` is 1, where the divider gates
  are forced open and nothing else reads the counter's bit 1. The counter keeps the
  value only if test mode ends without a reset, and only until the next ``sync_phase``
  pulse. A separate probe stopped ck_adc at each of the four phases and gave 4, 8, 12
  or 16 capture edges, with a write or read in flight. It then restarted without a
  reset: 1,584 placements gave the same ports with and without the mutant. Some
  placements with 1 to 3 edges differ (a ``SKEW`` write in flight is lost). After any
  count that is not a multiple of four, though, the unmutated design itself gives
  ``cfg_clk`` an irregular cycle, and in a trial in the bench it failed its own
  ``corr_data`` assertion. Such a return is not an operation that the design
  supports, and the interface specification now says that functional operation
  after test mode starts with ``rst_n``.

Results
-------

Sign-off checks ``bench``, ``coverage`` and ``mutants`` with 4 threads. Bench time is
the sign-off command's sum of the run times on a loaded machine. In CPU time per run,
measured with the two bench builds one run after the other, the unchanged runs match
within the noise. ``windows`` adds 0.23 s, and ``latency`` takes 0.25 s against 0.30 s
for the two runs it replaces.

=========================== ======================================== ========================================
item                        before                                   after
=========================== ======================================== ========================================
partition mutants, all      93.3% (28 of 30, 1 other proved          100% (30 of 30, 1 other proved
                            equivalent)                              equivalent)
partition mutants, control  90% (18 of 20, 1 other proved            95% (19 of 20, 1 other proved
                            equivalent)                              equivalent)
top mutants, all            90% (27 of 30)                           96.7% (29 of 30)
top mutants, control        85% (17 of 20)                           85% (17 of 20)
partition coverage          100% lines (120) and branches (34)       100% lines (120) and branches (34)
top coverage                100% lines (428) and branches (154)      100% lines (428) and branches (154)
partition bench             160 s, runs 2.86 s                       178 s, runs 3.36 s
top bench                   124 s, runs 2.61 s                       141 s, runs 3.30 s
=========================== ======================================== ========================================

The sign-off command's gate-level runs of the new run list pass at both levels, on the
synthesized and the final netlists, from three random starts and from all ones.

The remaining survivors are 103 in the partition and 7, 101, 102 and 109 in the top,
all covered above. The sign-off command still counts them as survivors. It found no
proof for 103, and it did not try the top's survivors for differences that no output
uses, because the design is too large.
