<!-- ======================================================================= -->
<!-- formal-detector.md : proofs of the restructured detector units           -->
<!-- ======================================================================= -->

# Proofs of the restructured detector reader, accumulator and writer

Three dsp-domain units of the detector were restructured after 32ad263 to shorten
their longest paths, with their function meant to stay as in 32ad263. The reader's
64-bit scan copies (`remaining`, `present_left`) shift a cycle after the step, on a
registered `step_pending`, and the scan reads bit 1 while a step is pending. The
accumulator's `token_end` is a flop computed from the next count and the next bound,
in place of a compare against the registered `feed_last`. The writer's `write_room` is
a flop that compares the SRAM A write queue level of the cycle before with 11, where it
compared the current level with 12.

`make formal-detector` runs the three proofs below with SymbiYosys (SBY 0.68, Yosys 0.69
with its built-in slang frontend, z3, ABC) in `$(BUILD)/formal`, and fails unless each
ends in PASS. Every figure in this record is from runs on the sources committed with
this record.

## 1. Method

The reader and accumulator are each proved against their 32ad263 revision in a miter
(`tb/formal/reader_miter.sv`, `tb/formal/accumulator_miter.sv`). The previous revision
is taken from git by `tb/formal/run_proof.sh` at every run and renamed with a `_base`
suffix, so no copy of it is kept in the tree. Both copies share every input, including
`rst_n` and `restart` at any cycle. The first cycle is in reset, and every flop and RAM
word without reset starts with equal contents in both copies, because the period table
and the FIFO memories would otherwise differ before their first write. The outputs of both
copies are asserted equal in every cycle, reset cycles included. The proofs are
k-induction with `smtbmc`. The induction is strengthened by asserting that every flop
and RAM word common to both copies is equal, and these assertions are proved with the
outputs.

The reader's invariants follow the retiming. Where the scan is out of IDLE, the previous
revision's `remaining` equals the new one shifted by one place when `step_pending` is set
and equals it otherwise, and `present_left` obeys the same rule outside IDLE and LOAD. A
restart or reset in the cycle of a step leaves the copies a shift apart, which is
harmless because IDLE and LOAD reload them. `slot_present`, `take_held` and `first_held`
may then differ for a cycle after LOAD, so they are asserted equal only in the states
that read them.

The accumulator's `token_end` is asserted equal from the second cycle after reset. In
the first cycle the new flop holds its reset value while `enable_q` is low, so it is not
used. The outputs are asserted equal in every cycle, which proved to hold from reset on.
`fft_pipeline` is cut at its ports: both copies read one set of free FFT outputs
(`tb/formal/fft_cut.sv`), and the miter asserts that both copies drive equal FFT inputs
(`feed_valid`, `feed_first`, `feed_re`, `feed_im`). The clear, length and scale inputs of
the FFT are shared module inputs. Since the FFT is the same deterministic block in both
units, equal inputs give equal outputs, and the free outputs cover every sequence that
it can produce. `detector_mult` is replaced by three enabled registers that pass their
operands in place of the product. Both copies square the same shared FFT output, so
the comparison holds for any function that both compute alike.

The writer is proved on the new unit alone (`tb/formal/writer_queue.sv`), with every
input free and reset assumed in the first cycle only. The assertion is that `store` is
never set while the write queue's `full_flag` is set. ABC's PDR finds the inductive
invariant itself.

## 2. Results

The proofs ended as follows.

| Proof | Engine | Depth | Result | Time |
|---|---|---|---|---|
| Reader against 32ad263 | smtbmc z3, k-induction | 8 | PASS | 216 s |
| Accumulator against 32ad263 | smtbmc z3, k-induction | 4 | PASS | 55 s |
| Writer queue never pushed while full | abc pdr | 10 frames | PASS | 4 s |

The whole target took 4 min 37 s. The reader proof was first tried with yices on the
model with unmapped memories. That basecase took 5 min at depth 4 and the induction was
still open after 25 min, so it was stopped and the memories were mapped to flops with
z3 as the solver. With the bound of the writer raised to 12 (`write_level < 5'd12`), the
queue still never overflows (PASS in 5 s), so the registered flag of 11 keeps one word
of margin.

## 3. Planted faults

`make formal-detector-spoiled` applies one one-character fault to the copy of each unit
under proof and fails unless each proof ends in FAIL with a counterexample. An error or
an undecided result counts as a miss. The target passed in 4 min 8 s.

| Proof | Fault | Failure | Time |
|---|---|---|---|
| Reader | `remaining[1]` read as `remaining[0]` while a step is pending | basecase, step 5, outputs differ | 75 s |
| Accumulator | `feed_count_next == feed_last_next` written with `<=` | basecase, step 2, `token_end` differs | 14 s |
| Writer | `write_level < 5'd13` in place of 11 | PDR counterexample, push into a full queue | 155 s |

In the reader trace the mask selects slot 1 alone. The scan steps past slot 0 in step 3,
and in step 4 the faulty copy reads the stale bit 0 and steps on to slot 2, where the
previous revision goes to FETCH for slot 1. In step 5 `status_address` and `loop_slot`
differ, and so do the invariants on `state` and `slot`. In the accumulator trace the
flush bound is 8,319 and the count 0 in the first settled cycle, where the faulty flag
is set and the previous revision's compare is clear. In the writer trace the level
reaches 13 with a take, the three words behind it bring it to 16, and `store` is set
with `full_flag` in the next cycle (step 44 of the trace in this run, steps 21 and
52 in earlier runs of the same fault).

## 4. Not checked

The FFT pipeline and the multiplier are outside the accumulator proof, as is the
MULT18X18D model. The proofs use the default `FFT_LOG2_MAX` of 13, and the length input
is free over all 16 values. The writer proof covers overflow of the SRAM A write queue
alone and no other behaviour of the changed take decision. No liveness property was
checked.

## 5. Testbench monitor

Every detector testbench build also binds `tb/detector/writer_queue_monitor.sv` into the
writer. It stops the run at a push into a full SRAM A write queue and at a level above
`+queue_limit` (16 unless given). In the `make test-detector` cases the level never rose
above 1, so the monitor shows no margin by itself and the bound rests on the proof. Run
on case dr7_p1 with `+queue_limit=0` it stopped at once (`level 1 above 0`, exit 1).
