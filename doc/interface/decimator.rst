Decimator lanes
===============

Ports
-----

The unit runs entirely in the dsp domain. Its ports are listed below.

==========  =========  =============================================
Port        Direction  Use
==========  =========  =============================================
clk, rst_n  in         dsp clock and its reset
mix[1:0]    in         dechirped words of lanes 0 and 1 (mix_word_t)
dec[1:0]    out        decimated words of lanes 0 and 1 (dec_word_t)
decimation  out        D in force (lane 0), 1 for bypass
reg_req     in         register requests of BLOCK_DECIMATOR
reg_rsp     out        register responses
==========  =========  =============================================

The unit has two parameters. SAMPLES_PER_SECOND gives the second length (frames per
second are SAMPLES_PER_SECOND / 128). CHANNELIZER_DELAY is the channelizer delay in
frames that the labels subtract, 0 by default.

Input words
-----------

A lane accepts one word per cycle on ``mix[n].stb``. Every frame must bring lane
positions 0 to 31 in order, position 0 with ``first`` set, and consecutive frame numbers
within a second. Frame 0 is the epoch. The ``valid``, ``tag``, ``second`` and ``frame``
fields are used as defined in the shared package. The I and Q data of a word whose
``valid`` flag is clear are taken as zero, so they never reach an output. There is no
ready signal, and words that arrive while the lane is out of sync are dropped.

Output words
------------

A lane gives at most one word per cycle on ``dec[n].stb``. The fields are defined as
follows.

==========  ====  =========================================================
Field       Bits  Meaning
==========  ====  =========================================================
stb         1     a word is present, one cycle
valid       1     every input in the span was valid and the slot was primed
position    5     lane position of the slot (slot = {position, lane})
second      8     second number modulo 256 of the sample's centre
index       21    output sample number within that second, 0 on the epoch
decimation  12    D that produced the sample, 1 for bypass
tag         4     update tag carried by every input in the span
i, q        18    two's complement samples, each, unity gain in the passband
==========  ====  =========================================================

At each output instant the 32 slots of a lane are delivered in position order. At D = 1
the words follow the input one for one, and a word whose input was invalid carries zero
data. At other D the data of a word whose valid flag is clear is not specified.

Every word of an output instant carries the same D, and the second and index count at
that D. At a change of D the last instants of the old D can leave after the epoch word,
and thus after ``decimation`` has changed, under their own D. A user that needs the D of
a sample takes it from the word.

Registers
---------

The registers of BLOCK_DECIMATOR are listed below (word addresses). Every access is
acknowledged in the cycle after its request. A write to a read-only register, a write of
an illegal D and any access to an unknown address return the error flag and change
nothing.

=======  ==========  ====  ===========================================================
Address  Name        Type  Contents
=======  ==========  ====  ===========================================================
0x000    DECIMATION  rw    [11:0] D requested, taken at the next epoch frame (1 at
                           configuration, kept through a dsp reset)
0x001    STATUS      ro    [11:0] D in force, [16] lane 0 in sync, [17] lane 1 in sync
0x002    DELAY       ro    [15:0] decimator delay of D in force in input samples,
                           [31:16] CHANNELIZER_DELAY in frames
0x003    OVERFLOWS   ro    [15:0] job queue overflows, saturating, cleared by reset
=======  ==========  ====  ===========================================================

A read of DECIMATION returns the requested D, which can differ from STATUS until the next
epoch frame. When two writes to DECIMATION come before an epoch, the later one takes
effect.

Both lanes change D at the same epoch. The D of an epoch is fixed in the cycle in which
the first epoch word of either lane is on ``mix``. A write whose request arrives in that
cycle or earlier takes effect at that epoch, and a later one at the next epoch, in both
lanes and in STATUS, DELAY and ``decimation`` alike. Lane 1's epoch word follows lane
0's by zero to two dsp cycles, because the two lanes cross from chan in separate FIFOs.
The fixed D is held for the other lane's epoch word for eight cycles after the first.
An epoch word that comes later than that lies outside this interface and takes the
requested D of its own cycle.

A dsp reset keeps the requested D and puts it in force while the reset is held, so
STATUS reads the requested D from the first cycle after the release, with both lanes
out of sync until the next epoch frame. ``decimation`` carries the same D. OVERFLOWS reads
0 after the reset.
