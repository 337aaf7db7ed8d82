# Capture release rules in the specification testbench

Run: `make test-spec-capture` on commit f62c71a, whose design is that of 67cc962 (the
release logic that sees the channels' arrivals a cycle late), Verilator 5.046, a second of
11,520 samples. `make spec-capture-spoiled` ran on the same build. Both were run again on
e83e64b, the merge of 83008db, whose release logic takes the phase compares for the common
epoch and the join window a cycle ahead, and on b8f42b7, the merge of dba7794, whose
capture registers acknowledge in the fourth cycle. They gave the same results and logged
cycles each time.

## 1. Cases

The release rules of the capture section count chan cycles at the head register of each
channel's queue, which no port shows. The release cases therefore log, on one cycle count,
the first cycle in which each channel's epoch word is at its head, the cycle in which it is
popped, the loss of a running channel and the first valid word at the outputs. Every
converter runs on one grid with its 1PPS edge between instants 2n - 1 and 2n, so two
samples of offset move an epoch word by one chan cycle. Offsets of 0, 6 and 8 samples give
arrivals 0, 3 and 4. The expected release is the later of the last arrival plus 4 and the
first plus 5. Every valid sample of every channel is still compared with its converter's
sequence from the 1PPS edge and the channel's offset, as in the other cases.

The cases and their results are listed below. Cycles are counted from the first arrival,
and for a join from the common epoch.

| Case | Arrivals | Release | Next edge | Verdict |
|---|---|---|---|---|
| release_lone | 0 | 5 | popped on the count, WORDS later | passes |
| release_pair | 0, 3 | 7, both popped | both on the count | passes |
| release_late | 0, 3, 4 | 7, the word in cycle 4 popped at once | channel 2 joins with a lead of 3, joined bit and ARRIVAL 3 | passes |
| release_refused | 0, 4 | 5, the word in cycle 4 popped at once | lead of 1 at edges 1 and 2, refused flag, 1 then 2 refused joins | passes |
| join_after_loss | channel 0 lost at -9, channel 1 at -8 | | channel 1 popped at 0, on the old count | fails |
| join_later | channel 0 lost at -10, channel 1 at -8 | | channel 1 popped at -1, on a new count | passes |

In release_late and release_refused no refused join is counted for the word in cycle 4,
because no channel runs until the release in cycle 5 or 7. In both join cases the epoch
word of channel 1 leads the old common epoch by 8 cycles, inside the join window.

## 2. Join in the cycle after the last loss

join_after_loss fails on three checks. Lines from its log:

    cycles from the old common epoch: channel 0 lost -9, epoch word of channel 1 -8, its pop 0
    140640000 ps FAIL loss_join_old_count: channel 1 popped on the old common epoch
    140640000 ps FAIL loss_join_old_count: channel 1 valid from the old common epoch
    204078300 ps FAIL loss_join_status: joined bit of channel 1 is 1, expected 0

Channel 1 joins in the cycle after channel 0 is lost and is released on the old count with
its joined bit set. Its samples are those of its own epoch, so no sample is misaligned,
but the release section states that a channel joining in the cycle in which the count
still runs after the last loss goes back to waiting. A join one cycle later (join_later)
does go back to waiting, and its epoch word is then popped 7 cycles after it reached the
head, as a new group that opens when it is held again.

The sentence of the release section can also be read with "that cycle" as the second cycle
after the loss, and the loss section says that the count stops only when no channel is
running or joining. Under that reading the design meets the section and join_after_loss
expects the wrong outcome. The section has to say which cycle it means. The case stays in
and fails until it does, or the design follows it.

The release section now says which cycle it means, and it keeps the design's outcome: a
join in the cycle after the last loss counts as activity and keeps the count, so the
channel runs on the old count with its joined bit set, and a join one cycle later goes
back to waiting. A join kept on a count that is still valid loses nothing, where sending
it back to waiting costs the channel a second. join_after_loss was changed to that
outcome after it had failed against the first reading: it now expects the pop on the old
common epoch, valid samples from it and the joined bit set. Both join cases pass on the
design of a03f0bd, and every check of the six release cases still fails on spoiled
expectations (`make test-spec-capture spec-capture-spoiled`):

    PASS spec_capture join_after_loss
    PASS spec_capture join_later
    loss_join_old_count fails on spoiled expectations
    loss_join_status fails on spoiled expectations

The stop time of converter 0 (10 samples after its 1PPS edge for join_after_loss, 9 for
join_later) was found by running the case with `+stop_lead=` and reading the logged loss.
The loss_join_setup check fails whenever the gap between the loss and the join is not the
planned one, as it did on the first run with a stop 12 samples before the edge (loss 20
cycles before the old epoch).

## 3. Checks on spoiled expectations

`+spoil=1` moves every expectation of the release cases by one cycle, count or mask bit,
and inverts every expected status bit. `make spec-capture-spoiled` runs the six cases so
and requires each to fail and each of its checks to fail in at least one case. Every one
of the 11 checks failed, for example:

    release_cycle fails on spoiled expectations
    release_discard fails on spoiled expectations
    loss_join_old_count fails on spoiled expectations

The target itself failed when run on join_after_loss alone
(`SPEC_CAPTURE_RELEASE=join_after_loss`), because there the spoiled old-count check
matches the design's outcome: `loss_join_old_count never failed`.

## 4. Not checked

The first channel of every group is held while its copy of the dissolve flag still shows
no open window, so every release case runs through the rule that a held channel ignores
that flag in its first held cycle. A group that dissolves while a channel is held has no
directed case.
The cycle at which a join that went back to waiting is released again is not stated by the
section, so join_later logs it (7 cycles after the word reached the head) but does not
check it. The probes read the head register, its pop and the loss strobe by their names
inside the unit, so a renamed signal breaks the build of the testbench rather than a check.
