Subband selector, dechirp lanes and predict scheduler
=====================================================

Ports
-----

The unit ``subband_lanes`` has the ports below. Every port belongs to the
domain named, and no port accepts a transfer while its domain is in reset.

================  ===================================  ==========================  ==========================
Port              Dir                                  Type                        Domain and use
================  ===================================  ==========================  ==========================
``sub``           in                                   ``sub_word_t [3:0]``        chan, one subband a cycle
``chan_second``   in                                   32 bits                     chan, second of the epoch
                                                                                   frame, read at subband 0
``chan_reg_*``    in/out ``reg_req_t``, ``reg_rsp_t``                              chan, BLOCK_SELECTOR
``mix``           out                                  ``mix_word_t [1:0]``        dsp, one word per lane per
                                                                                   stb, no back-pressure
``record``        out                                  ``lane_pkg::track_record_t  dsp, tracking records, no
                                                       [1:0]``                     back-pressure
``update``        in                                   ``update_t``                dsp, one update per stb
``update_ready``  out                                  1 bit                       dsp, high out of reset
``block_length``  in                                   32 bits                     dsp, detector's block
                                                                                   length in force, subband
                                                                                   samples
``dsp_reg_*``     in/out ``reg_req_t``, ``reg_rsp_t``                              dsp, BLOCK_LANE
``tod_second``    in                                   32 bits                     ctrl, time of day
``tod_known``     in                                   1 bit                       ctrl
``ctrl_reg_*``    in/out ``reg_req_t``, ``reg_rsp_t``                              ctrl, BLOCK_SCHEDULER
================  ===================================  ==========================  ==========================

Formats
-------

Lane word and mix word
~~~~~~~~~~~~~~~~~~~~~~

Lane words are ``lane_word_t`` (72 bits) and mix words ``mix_word_t`` (77 bits),
with the fields below, most significant first. Slot g is lane g mod 2, position
g div 2.

============  ====  ==========  ====================================================
Field         Bits  Word        Meaning
============  ====  ==========  ====================================================
``stb``       1     mix only    a word is present, one cycle
``valid``     1     both        the sample is good
``first``     1     both        position 0 of a frame
``position``  5     both        lane position, 0 to 31
``second``    8     both        data second modulo 256
``frame``     21    both        subband sample index in the second
``tag``       4     mix only    tag of the slot at that sample
``i``, ``q``  18    both        two's complement, each
============  ====  ==========  ====================================================

``valid`` is low when the selected converter's frame was invalid, before the first
epoch after a chan reset, and from a lane sequence break, chan reset or dsp reset until
the next predict switch, which the scheduler makes by itself from the kept table when
the host does not. The dechirped sample is x exp(-j phase), rounded and saturated to
18-bit I and Q.

Tracking update
~~~~~~~~~~~~~~~

``update_t`` holds ``stb`` (1 bit), ``slot`` (6), ``number`` (4), ``freq_step``
(48) and ``rate_step`` (40), most significant first. ``number`` must equal the tag
carried by the blocks the update was measured on. ``freq_step`` is in 2^-48
cycle/sample and ``rate_step`` in 2^-72 cycle/sample^2, both two's complement.
The update is applied at the slot's next block boundary if the slot's tag still
equals ``number``, and the tag then advances by one. Otherwise it is discarded.

Tracking record
~~~~~~~~~~~~~~~

The record fields are listed below, most significant first (202 bits).

===============  ====  ========================================================
Field            Bits  Meaning
===============  ====  ========================================================
``stb``          1     record present, one cycle
``kind``         2     0 tracking update, 1 predict switch, 2 selection switch
``slot``         6     slot number
``second``       8     second of the first affected sample, modulo 256
``frame``        21    frame of the first affected sample
``tag``          4     tag carried from that sample on
``phase``        48    NCO phase of that sample, 2^-48 cycle
``offset_freq``  64    frequency offset from that sample on, 2^-64 cycle/sample
``offset_rate``  48    rate offset from that sample on, 2^-72 cycle/sample^2
===============  ====  ========================================================

Registers
---------

Word addresses are given within the block. Reads and writes of any other
address return an error. A write that is refused returns an error and
changes nothing.

BLOCK_SELECTOR (chan)
~~~~~~~~~~~~~~~~~~~~~

The selector registers are listed below. The response comes two chan cycles
after the request.

===========  ====  ============================================================
Address      Mode  Content
===========  ====  ============================================================
0x000        R     Status: bit 0 armed, 1 switch decided, 2 last arm taken
                   late (its decision point was not seen), 3 active bank, 4
                   epoch seen since reset
0x001        R/W   Arm second. A write arms the next table for that second.
                   Refused when the second is not ahead, when it is the next
                   second and frame F-4 or later of the current second is
                   being written, when an arm is pending or no epoch has been
                   seen.
0x002        R     Second at which the active table took effect
0x003        W     Cancel the pending arm. Refused when no arm is pending
                   or its switch is decided.
0x004        R     Lane words lost at a full lane FIFO (saturating)
0x005        R     Frames dropped for a skipped subband index (saturating)
0x006        R     Current data second
0x040-0x07F  R/W   Next table, one word per slot: bits 7:6 converter, 5:0
                   subband. Writes refused while an arm is pending.
0x080-0x0BF  R     Active table, same format
===========  ====  ============================================================

A chan reset keeps both tables, the active bank (status bit 3), a pending arm
with its second (0x001, status bit 0), the taken-late flag (bit 2) and the
effect second (0x002). An arm taken late reads its new second at 0x001. It clears bits 1 and 4, the data second and both counters. All
kept values are 0 when the device is configured.

BLOCK_LANE (dsp)
~~~~~~~~~~~~~~~~

The lane registers are listed below. The response comes one dsp cycle after
the request.

=======  ====  ==========================================================
Address  Mode  Content
=======  ====  ==========================================================
0x000    R     Status: bits 1:0 lane loaded, 2 flip decided, 3 selection
               switch pending, 4 staging word held, 5 all 64 slots staged
0x001    R/W   Block length in force, from ``block_length`` (the
               detector's FFT points times D, subband samples). A write of
               the same value is accepted and changes nothing, a write of
               any other value is refused.
0x002    R     Updates applied (saturating)
0x003    R     Updates discarded (saturating)
0x004    R     Lane sequence breaks (saturating)
0x005    R     Predict tables taken
0x006    R     Updates received
0x007    R     Slots staged since the last staging start
=======  ====  ==========================================================

A dsp reset clears every register but 0x001, which follows the port.

BLOCK_SCHEDULER (ctrl)
~~~~~~~~~~~~~~~~~~~~~~

The scheduler registers are listed below. The response comes one ctrl cycle
after the request, two for a table read.

===========  ====  ===========================================================
Address      Mode  Content
===========  ====  ===========================================================
0x000        R     Status: bit 0 staging, 1 armed, 2 last arm write refused,
                   3 staging missed its deadline, 4 armed table missed its
                   second or lost its staging to a dsp reset, 5 staging
                   completed for the last arm (bits 0 to 5
                   describe host arms), 6 kept table valid, 7 recovery arm
                   outstanding
0x001        R/W   Arm second. A write arms the predict table for that second.
                   Refused when time of day is unknown, the second is not
                   ahead, a host arm is outstanding, the last taken table is
                   being copied, a recovery arm names a later second, or it is
                   the next second and the ctrl cycle in the second is
                   D - 2,048 or later, where D = 7/8 of the nominal ctrl cycles
                   per second. An arm for the recovery's second replaces the
                   recovery arm, one for a later second is staged after it.
0x002        R     Second at which the last table took effect, by a host arm
                   or a recovery
0x003        R     Ctrl cycle within the current second
0x004        R     Second of the kept table
0x005        R     Recoveries taken (saturating, 16 bits)
0x200-0x3FF  R/W   Predict table, slot g at 0x200 + 8g: word 0 phase 31:0,
                   1 phase 47:32, 2 frequency 31:0, 3 frequency 63:32, 4 rate
                   31:0, 5 rate 47:32 (signed), 6 acceleration 19:0 (signed),
                   7 not writable. Writes are refused from a host arm until the
                   taken table is copied, 513 cycles after the taken report,
                   and allowed during a recovery arm. Reads are refused during
                   staging of a host arm and the copy.
===========  ====  ===========================================================

A ctrl reset keeps the predict table, the last accepted arm second (0x001), the
effect second (0x002) and the kept table with its second (0x004, status bit 6),
all 0 or invalid when the device is configured. A reset that cuts the copy or a
step of the kept table invalidates it. The reset ends an arm in progress without
a status bit and clears the other status bits, the cycle count and 0x005.

Ordering where requests meet
----------------------------

* An update is read at a block boundary when it reaches ``update`` at least
  11 dsp cycles before the ``mix`` word of the slot's first sample of the
  block. One that arrives later stays in the mailbox for the next boundary,
  and an update that was waiting before it is applied or discarded at this
  one.
* A later update for a slot replaces an unapplied earlier one.
* The detector writes only the mailbox. The tag and the tracking offsets are
  written only by the lane's own write-back of the slot, so an update never
  meets another write of them.
* Staging writes each slot into the spare bank in a dsp cycle in which the
  lane writes back no slot, and never while a predict switch is decided (lane
  status bit 2). It never changes the predict in use, and an update that
  arrives during staging is read and applied as at any other time.
* A selection arm and a host table write cannot meet, because writes to the
  next table are refused while an arm is pending.
* The selector checks an arm against the data second and frame number of the
  chan cycle in which the request reaches it.
* The selector decides a switch in the chan cycle after subband 0 of frame
  F - 1 of the second before the armed one reaches it. A selection cancel
  that reaches the selector in that cycle or later is refused, and the
  switch then happens at the armed second with the arm pending until it, so
  writes to the next table and a new arm stay refused. A cancel that reaches
  the selector up to the cycle of subband 0 itself is accepted, and no switch
  is decided at that epoch.
* An arm for second S is decided only at the decision point of S, or at a
  later one when that was not seen. An arm that reaches the selector in the
  last cycles before an earlier decision point is not taken there, whatever
  second the previous arm named.
* A predict switch and a selection switch on the same sample advance the tag
  once, and an update waiting at that sample is discarded.
* The armed flag is sampled once per second, at the decision point or, when
  that was not seen, two dsp cycles after the first epoch word of either lane
  is taken, a frame before the switch. A flag raised
  after that point takes no effect in that second, and the scheduler reports
  the arm as missed when the second passes.
* The scheduler's cycle count (0x003) reads 0 in the ctrl cycle in which the
  time of day steps, and the arm rules of that cycle use the new second with
  it. An arm for the next second is accepted in the first ctrl cycle of a
  second, and a host arm for the second after next whose staging is in
  progress when the second steps goes on staging.
* Host writes to the predict table during a recovery arm change only the
  predict table. The recovery stages from the kept table, so the writes take
  effect through a later host arm.
* A host arm and a recovery arm: the scheduler starts a recovery only with no
  arm outstanding. A host arm during a recovery arm replaces it when both name
  the same second, waits for it when the host names a later second, and is
  refused when it names an earlier one.
* A host table taken and a kept-table step cannot meet: no step starts while a
  host arm is armed, and the copy waits for a step in progress to end.
