Protocol models of control and lanes
====================================

Design
------

Two protocols of the receiver are model-checked in Murphi with Rumur before their
behaviour is taken as settled. The first is the control session protocol between the
host and the network unit, which must survive lost, duplicated and reordered datagrams
and resets of the device. The second is the read-modify-write pipeline of the lane
state table, with its update mailbox, predict staging, armed-flag sampling, bank flip
and selection changes.

Each model holds the design as specified and a set of design rules, each a boolean
constant that is true in the design. A variant run sets one or more rules false and
must fail with a named error. The variant runs show that every rule is needed, and
their counterexamples are the testbench cases of the section on results and test cases. In both models a message
or event that a state does not expect is an error, so every pair of state and input is
handled explicitly.

The models run under ``make model``, outside CI. ``murphi/check_models.sh`` generates
each verifier with ``rumur --deadlock-detection stuck``, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. A design run passes only if the
verifier reports no error and every cover property is hit. A variant run passes only if
the verifier reports the expected error. Variant runs use one thread so that the first
error found is repeatable. A run past the limit, a model that does not compile or a
missing constant fails the target.

Control session protocol
------------------------

Model
~~~~~

The model holds one host and one device joined by two channels of two datagrams each,
in which any datagram can be delivered, lost or duplicated, in any order. The device
can take one ctrl reset at any point, and reboots through PROGRAMN when a reboot request
has been answered. The host can restart once and keeps its job list and session
counter. The host job is an erase, a reboot and a second erase, all three
non-idempotent. An operation takes effect in two steps, start and completion, so a
reset can fall between them and leave it interrupted.

The properties checked are listed below.

==============================  ==========================================================
Property                        Check
==============================  ==========================================================
At most once                    An operation never starts while it is running or complete
In order                        An operation starts only when every earlier one has taken
                                effect and no later one has started
Host view                       Every operation that the host believes done has taken
                                effect, and none beyond it has started
Unexpected message              Every state and datagram pair is handled explicitly
Progress                        From every state the host can still finish its job
                                (Rumur liveness), and no state is stuck
==============================  ==========================================================

Decisions
~~~~~~~~~

The device answers as in the session table of the network interface section. The
decisions below were taken from the model, and each is shown necessary by the variant
run named in table 4.1.

* After every boot and ctrl reset the device opens no session for a quiet time. Opens
  are answered "not ready" and requests "no session". The quiet time must exceed the
  longest life of a datagram in the network and in the host's stack. In the model the
  quiet time ends only when no datagram sent before the reset is still in flight. A
  fresh session number alone does not protect the device, because a stale open carries
  the old number and the reset device has no record of it.
* An open of the session in use changes nothing, an open of a newer session replaces
  it, and an open of an older session is refused. Newer is serial-number order modulo
  2^32.
* A sequence number counts as used from the moment its execution starts. The engine
  examines no datagram while another is executing.
* A reboot once answered is carried out even if a ctrl reset follows, so its latch and
  delay counter have no ctrl reset. Between the answer and PROGRAMN a repeat of the
  reboot request gets the stored answer and the next request is refused as
  "rebooting".
* Every answer, refusals included, carries the session and sequence of its message.

The host must keep one request outstanding and retransmit the same datagram on a
time-out. It takes session numbers from a counter that only increases and survives its
own restarts. It matches answers on session and sequence. An answer "no session" or
"other session" for its outstanding request leaves the outcome unknown, so the host
opens a new session, reads back the effect and reissues the request only if the effect
is absent. In the model this read-back is a check request that returns whether the
operation has taken effect. For a reboot the host needs a record that survives the
reboot itself, such as the time since configuration, which the model assumes.

Findings without a counterexample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sending the reboot answer before PROGRAMN is not needed for safety. The variant that
drives PROGRAMN without sending the answer passes, because the host's retry then gets
"no session" and its read-back finds the reboot done. The order is kept because it
saves the host a new session and a read-back.

Replacing a session by any different number, rather than only a newer one, produced a
livelock at two datagrams in flight, in which stale opens keep taking the device back
to older sessions. A double execution through this path needs a stale open and a stale
request of the old session in flight together with the new open, three datagrams,
which was not run.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model does not hold the datagram format, malformed datagrams, more than one
operation per request, the register bus time-out, a second host, more than one ctrl
reset and one host restart, more than two datagrams in flight in each direction, or
the 32-bit wrap of session and sequence numbers. The flash effects are abstract, so an
interrupted erase is only marked as such. The quiet time is a bound on datagram life,
not a count of cycles.

Lane state-table pipeline
-------------------------

Model
~~~~~

The model holds one lane of two slots, five frames in a second, corner-turn blocks of
three frames and a run of three seconds. Update numbers count modulo 4. The input
brings at most two words in a row, which keeps the idle write cycles of a 67 % load.
The dsp and ctrl steps advance together, and the armed flag reaches the lane through
two flops. The tables are the state RAM of two banks by two slots, the bank bits, the
offsets with their tag, the mailbox and pending bit of each slot (a new update replaces
a waiting one), the scheduler's predict table, the staging FIFO and the holding
register. The host writes the predict table, arms it for a named second and arms a
selection change with any mask. The detector measures each block with the tag of its
samples, posts at most one update for each tag or finds no peak, and drops a block whose
samples carry two tags.

The read-to-write distance of the state loop is one cycle in the model against three
in the RTL. It is scaled so that the write-back still lands before the slot's next read
at two slots, and the RTL's margin (write three cycles after the read, next read 32
words later) is plain arithmetic.

The properties checked are listed below.

==============================  ==========================================================
Property                        Check
==============================  ==========================================================
Single writer                   Staging writes only the bank a slot does not use, and
                                the write-back only the bank in use
All or none                     Every slot switches predicts in the same second, or none
Staged bank complete            A flipped slot finds its spare bank written in this round
                                with the table as it was at the arm
Updates                         No update applies after its slot's tag has moved, so none
                                applies twice or to another predict or offset
Offsets                         Loop offsets never carry into another subband
Arm kept                        An accepted arm always takes effect at its second
Blocks                          No block carries two tags while blocks restart each second
Progress                        The run always ends and no state is stuck
==============================  ==========================================================

Decisions
~~~~~~~~~

* The armed flag rises only after every slot is staged, and it is sampled once, at
  position 0 of the last frame of the second before the epoch.
* An arm is refused unless staging can finish before that decision point. The arm
  limit is derived from the worst-case staging time at the lane's idle-write spacing.
* The predict table is locked against host writes from the arm to the switch.
* Staging writes the bank that the slot does not use at the time of the write, and
  stops once the flip is decided.
* A predict flip, a selection change or both advance the slot's tag by one. An update
  applies only at a block boundary with no switch and with a number equal to the tag.
* A selection change clears the loop offsets, a predict flip keeps them.
* Corner-turn blocks restart at the first sample of every second in output time in the
  lane. The detector must use the same boundaries or drop every block whose samples carry
  two tags.

Findings without a counterexample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the arm limit in place, raising the flag only after staging and sampling it once
are not needed in the model, because no accepted arm can reach the decision point with
staging open. They are kept because the ctrl and dsp views of the second differ by the
pipeline latency, which the model does not hold. The run with no arm limit but with both
rules did not finish within 300 s and was dropped, so its outcome is not known.

Blocks that run across the second are safe when the detector drops blocks with two
tags (run ``lane-blocks-run-on``). An update that arrives while its slot's boundary word
is in the pipeline stays pending for the next block and is never applied twice (cover
point reached, no error).

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model does not hold dsp or ctrl resets, the second lane, lane sequence errors and
the loaded flag, the host's disarm, the time offset between the ctrl and lane views of
the second, the tag wrap at 16 (it uses 4 values over three seconds) or the timing of
32 slots. The second lane's words of an epoch frame must not reach the lane before lane
0's decision point, which holds while the skew between the lanes stays under one frame.

Results and test cases
----------------------

The figures below come from ``make model`` on the build machine. Times are wall-clock,
on 15 threads for design runs and on one thread for variant runs, and they move with
the load of the machine (the lane design run took 124 s and 169 s in two runs, and the
whole target 9.5 min). State counts are the same from run to run.

Control session runs
~~~~~~~~~~~~~~~~~~~~

The runs of ``make model`` for the control session model are listed below with their
outcome, and with the testbench case that each counterexample became.

==========================  ====================  =========  =====  ====================================  ====
Run                         Rules off             States     Time   Outcome                               Case
==========================  ====================  =========  =====  ====================================  ====
session                     none                  2,618,583  40 s   no error, 7 covers hit
session-no-sessions         USE_SESSIONS          188        0 s    operation executed twice              P1
session-no-quiet            QUIET_AFTER_RESET     4,488      0 s    operation executed twice              P2
session-seq-late            SEQ_AT_ACCEPT         585        0 s    operation executed twice              P3
session-reopen              REOPEN_IDEMPOTENT     2,819      0 s    operation executed twice              P4
session-unordered           OPEN_ORDERED          481,150    10 s   model out of session numbers          P5
session-no-tag              RESPONSE_SESSION      273        0 s    host session number refused           P6
session-reboot-lost         REBOOT_SURVIVES       10,439     0 s    host view matches execution           P7
session-host-reuse          HOST_COUNTER_KEPT     637        0 s    response in a session not yet open    host
session-programn-first      RESPONSE_BEFORE_...   2,618,583  46 s   no error                              none
==========================  ====================  =========  =====  ====================================  ====

The counterexamples, written as testbench cases on the control port, are listed below.

====  =========================================================================================
Case  Stimulus and expected result
====  =========================================================================================
P1    Open S, erase request (k = 1) answered. Ctrl reset. The same datagram again is answered
      "no session" and no second erase command reaches the flash. Reboot request answered,
      PROGRAMN falls, the device restarts, the same reboot datagram is answered "no session"
      and PROGRAMN does not fall again.
P2    Open S, write request (k = 1) answered. Ctrl reset. Within the quiet time a replayed open
      of S is answered "not ready" and a replayed request "no session". The register is written
      once. After the quiet time an open of S + 1 is accepted.
P3    A request to a slow register (a dead domain, answered at the time-out) sent twice back to
      back. One bus access, the second answer identical to the first.
P4    Open S, request k = 1 answered. A replayed open of S is answered with L = 1 unchanged, a
      replayed request k = 1 gets the stored answer without a bus access.
P5    Open 10, request (10, 1) answered, open 11 accepted. A replayed open of 10 is refused as an
      old session and the session stays 11. A replayed request (10, 1) gets "other session".
      Request (11, 1) executes.
P6    Every answer, refusals included, carries the session and sequence of its message.
P7    Reboot request answered, ctrl reset during the delay before PROGRAMN. PROGRAMN still falls.
P8    After the reboot answer and before PROGRAMN, request k = L + 1 is refused as "rebooting"
      without a bus access, and request k = L gets the stored answer.
====  =========================================================================================

P8 is a design rule that was not switched off in a variant run. The host-reuse
counterexample concerns host software only and has no device test.

Lane state-table runs
~~~~~~~~~~~~~~~~~~~~~

The runs of ``make model`` for the lane model are listed below.

====================  =======================================  =========  =====  ============================================  ====
Run                   Rules off                                States     Time   Outcome                                       Case
====================  =======================================  =========  =====  ============================================  ====
lane                  none                                     6,663,584  124 s  no error, 7 covers hit
lane-table-open       TABLE_LOCKED                             402,310    4 s    staged predict differs from the armed table   L1
lane-no-tag-switch    TAG_ON_SWITCH                            830,603    8 s    update applied to a newer predict or offset   L2
lane-keep-offsets     CLEAR_ON_SELECT                          56,317     0 s    loop offsets of another subband               L3
lane-fixed-bank       STAGE_SPARE_BANK                         1,230      0 s    staging wrote the bank in use                 L4
lane-mixed-blocks     BLOCKS_RESTART, DROP_MIXED               1,009,583  13 s   update applied to a newer predict or offset   L5
lane-blocks-run-on    BLOCKS_RESTART                           4,586,784  105 s  no error                                      none
lane-arm-limit        ARM_LIMIT raised from 1 to 2 frames      23,318     0 s    accepted arm abandoned late                   L6
lane-late-unstaged    LATE_ARM_REFUSED, ARM_AFTER_STAGED       72,851     1 s    staged bank used before it was written        L7
lane-per-slot-flag    LATE_ARM_REFUSED, SAMPLE_ONCE            488,095    5 s    slots switched predicts in different seconds  L8
====================  =======================================  =========  =====  ============================================  ====

The counterexamples, written as lane testbench cases, are listed below.

====  =========================================================================================
Case  Stimulus and expected result
====  =========================================================================================
L1    Arm for S, then host table writes during staging and while armed are refused with an
      error. Each slot's first sample of S uses the table as it was at the arm.
L2    An update measured before a predict or selection switch is posted just after the slot's
      epoch word. It is discarded at the next boundary, and the tag of the slot's samples rises
      by one at the switch.
L3    A slot with nonzero offsets takes a selection change at S. Its offsets are zero from its
      first sample of S. A predict flip alone keeps them.
L4    Three arms in a row, so that each slot's bank in use alternates. No staging write
      addresses the bank in use.
L5    With the detector, a block that spans an epoch or an update is never posted.
L6    Arms for S one cycle before and at the arm limit, with the lane input at the pattern with
      the fewest idle write cycles. The first is taken at S, the second refused.
L7    The armed flag never rises before staging completes, and every flip finds its slot's
      spare bank written in this round.
L8    Arm at every dsp cycle from two frames before the epoch to two frames after. All slots
      switch at S, or the arm is refused.
L9    An update written in the cycle that reads its slot's boundary applies at the next block,
      once.
L10   A selection change and a predict flip of one slot in the same second raise its tag once,
      clear its offsets and discard its waiting update.
====  =========================================================================================

L9 and L10 are collisions that the model reached (cover points) without a
counterexample. The run ``lane-late-dropped`` (no arm limit, all other rules on) was
stopped at the 300 s limit and is not part of ``make model``.

Control-protocol testbench
--------------------------

The testbench ``tb/net_protocol/tb_net_protocol.sv`` checks the cases of table 4.1 on
the network unit from its RGMII pins, written from the interface section and the model.
It sends UDP control datagrams on the receive pins with the data centred on both edges
of RXC, decodes every transmitted frame with its FCS, and keeps one request
outstanding like the host. The register bus of the unit is closed in the testbench:
the network and flash blocks go back into the unit, a scratch register counts its
writes, and one address never answers, so an access to it runs to the bus time-out.
The flash pins are decoded to count sector erase commands, and PROGRAMN is watched for
falling edges. Every answer is checked to carry the type, session and sequence of its
message (case P6).

A reboot ends the simulation's device, so each scenario starts from its own power-up,
and the scenario after a reboot starts from a fresh configuration. The unit runs with a
quiet time of 2,000 and a reboot delay of 3,000 ctrl cycles. The scenarios run by
``make test-net-protocol`` are listed below.

==============  =============  ============================================================
Scenario        Cases          Content
==============  =============  ============================================================
sessions        P2 to P6       Reopen, stale open after a newer one, a repeat arriving while
                               a dead-domain read executes, a ctrl reset with requests in
                               flight, an access right after the reset ends
erase           P1, DR-10      Sector erase answered, ctrl reset, the erase resent in and
                               after the quiet time refused, one erase on the flash pins
reboot          P8             Stored answer and "rebooting" refusal before PROGRAMN, one
                               PROGRAMN edge after the answer has left
reboot-reset    P7, DR-10      Ctrl reset during the reboot delay, resent reboot refused,
                               PROGRAMN still falls once
after-boot      P1, DR-10      The reboot datagram resent to a freshly configured device in
                               and after the quiet time is refused, PROGRAMN stays high
==============  =============  ============================================================

All 54 checks of the five scenarios pass (``make test-net-protocol``). Each scenario
also checks that every transmitted frame is well formed and that no access leaves the
scratch and own blocks. The testbench was run once against three altered copies of the
unit that were not kept: with the quiet time removed the P2 checks fail, with opens
accepted for any session the P5 checks fail, and with the reboot latch cleared by a ctrl
reset the P7 check fails. The lane cases L1 to L10 belong to the lane testbench and are
not run here.
