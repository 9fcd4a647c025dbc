Fold engine: interface
======================

1 Overview
----------

The fold engine takes six beams of channelized dual-polarization voltages, one sample per beam per cycle of ``clk``, folds each
beam's total intensity into 128-bin pulse profiles of four pulsar slots, and sends finished profiles over the profile bus. The
input bus leaves the block unchanged four cycles later. A register port on its own clock ``cfg_clk`` loads the pulsar
coefficients. This document gives everything that is seen at the ports and in the registers. Sizes below assume ``LANES`` = 6.

2 Ports
-------

2.1 Port list
~~~~~~~~~~~~~

The ports are listed below by interface. Directions are seen from the block.

==========================  =====  ====  =========  ===================================================
Port                        Dir    Bits  Clock      Function
==========================  =====  ====  =========  ===================================================
``clk``                     in     1     --         Sample clock, 110 MHz (9.09 ns)
``rst_n``                   in     1     async      Sample-domain reset, active low
``cfg_clk``                 in     1     --         Register-port clock, 25 MHz (40 ns)
``cfg_rst_n``               in     1     async      Register-port reset, active low
``in_valid``                in     1     clk        A sample is on the bus
``in_data``                 in     192   clk        Six beams of 32 bits
``in_channel``              in     6     clk        Channel number of the sample
``in_spectrum``             in     1     clk        First sample of a spectrum (spectrum marker)
``in_boundary``             in     1     clk        First sample of a sub-integration
``in_cal``                  in     1     clk        Calibration gate
``out_valid``               out    1     clk        Pass-through of ``in_valid``
``out_data``                out    192   clk        Pass-through of ``in_data``
``out_channel``             out    6     clk        Pass-through of ``in_channel``
``out_spectrum``            out    1     clk        Pass-through of ``in_spectrum``
``out_boundary``            out    1     clk        Pass-through of ``in_boundary``
``out_cal``                 out    1     clk        Pass-through of ``in_cal``
``profile_valid``           out    1     clk        A profile beat is on the bus
``profile_ready``           in     1     clk        The receiver takes the beat
``profile_data``            out    64    clk        Two profile words
``profile_last``            out    1     clk        Last beat of a flush
``cfg_req``                 in     1     cfg_clk    Access request (four-phase)
``cfg_write``               in     1     cfg_clk    1 for a write, 0 for a read
``cfg_address``             in     16    cfg_clk    Byte address of a 32-bit register
``cfg_write_data``          in     32    cfg_clk    Write data
``cfg_ack``                 out    1     cfg_clk    Access acknowledge (four-phase)
``cfg_read_data``           out    32    cfg_clk    Read data, valid while ``cfg_ack`` is high after a read
``scan_en``                 in     1     --         Scan shift enable, 0 in functional mode
``test_mode``               in     1     --         1 in test: reset synchronizers bypassed, clock gates open
``scan_in``                 in     16    --         Scan chain inputs
``scan_out``                out    16    --         Scan chain outputs
==========================  =====  ====  =========  ===================================================

All ports of the ``clk`` domain are sampled or launched by registers at the rising edge of ``clk``, and all ports of the
register port at the rising edge of ``cfg_clk``.

2.2 Sample format
~~~~~~~~~~~~~~~~~

Beam *b* (0 to 5) occupies ``in_data[32b+31:32b]``. Each field below is 8-bit two's complement.

=========  ============  ================================
Bits       Field         Meaning
=========  ============  ================================
7:0        ``x_real``    Polarization X, real part
15:8       ``x_imag``    Polarization X, imaginary part
23:16      ``y_real``    Polarization Y, real part
31:24      ``y_imag``    Polarization Y, imaginary part
=========  ============  ================================

A sample is a rising edge of ``clk`` with ``in_valid`` high while the sample domain is out of reset. ``in_spectrum``
marks the first sample of a spectrum (channel 0). ``in_boundary`` marks the first sample of a sub-integration and is
honoured only together with ``in_spectrum``. A sample with ``in_valid``, ``in_spectrum`` and ``in_boundary`` high is
called a boundary. ``in_channel`` selects the dispersion coefficient. The block places no rule on the order of channels
or on the spacing of spectrum markers. Lane *L* folds beam *L*. With fewer than six lanes the beams from ``LANES`` up
are only passed through.

3 Clocks and resets
-------------------

3.1 Clocks
~~~~~~~~~~

``clk`` and ``cfg_clk`` are asynchronous to each other. Each clock runs at its nominal period (section 2.1) or up to 10%
longer. Other frequencies are not specified. Both clocks must run during and after each reset.

3.2 Resets
~~~~~~~~~~

Each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock. A domain leaves
reset at the second rising edge of its clock after its reset input rises. The first transfer that the domain can accept is
at the third rising edge. Each reset also clears the register port's handshake synchronizer in the other domain at once,
through a second reset synchronizer on that domain's clock, so that no handshake level from before the reset is taken
after it. With ``test_mode`` high the synchronizers are bypassed.

Each reset must be held low for at least 4 cycles of ``cfg_clk`` and 16 cycles of ``clk`` (160 ns at the nominal clocks).
That is long enough for the other domain's synchronizers to see the register-port handshake signals of the reset domain
return to idle.

The effect of each reset alone is given below.

================  ==================================================================================================
Reset             Effect
================  ==================================================================================================
``rst_n``         Sample domain to its reset state: pass-through pipeline empty (``out_valid`` low), profile bus idle
                  (``profile_valid`` low), any flush abandoned, all status bits, counters, written flags and the armed
                  apply cleared, every slot disabled, gate windows and blanking off, schedule reset (section 5.4). Staged
                  registers keep their values. Active datapath values (phase, frequency, derivative, dispersion, gate
                  bounds, scale, coefficients) are unknown until they are next applied, because a reset can stop a
                  spectrum marker or an apply part-way along the lanes. After release both banks of every lane are cleared (section 5.1).
                  An access of the register port that is open is not acknowledged until the domain is out of reset.
``cfg_rst_n``     Register-port domain to its reset state: ``cfg_ack`` low. An access in progress is abandoned, and a
                  request that is high after the release is taken as given in section 7.2. The sample domain is not
                  affected.
================  ==================================================================================================

No port accepts a transfer while the logic behind it is in reset: samples are ignored (and not passed through),
``profile_valid`` stays low, and ``cfg_req`` is not answered.

4 Pass-through
--------------

Every sample leaves the block on the ``out_`` ports exactly four cycles after it entered: the values present at the
``in_`` ports at rising edge *k* appear at the ``out_`` ports during the cycle after rising edge *k* + 3, with
``out_valid`` high. ``out_valid`` is low in every other cycle. While ``out_valid`` is low, ``out_data``, ``out_channel``,
``out_spectrum``, ``out_boundary`` and ``out_cal`` hold the values of the last sample that left, and are unknown after a
reset until the first sample leaves.

5 Folding
---------

5.1 Sequence of operation
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has two banks of 512 words, addressed as {slot, bin}. After the sample domain leaves reset, the block writes zero
to every word of both banks of every lane. This clear takes about 520 cycles (at most 600; the exact count is free), during which ``STATUS.CLEARING`` is set. Boundaries
during the clear are refused without an overrun.

The first boundary accepted after the clear starts folding into bank 0. Nothing is flushed then. Every later accepted
boundary switches every lane to the other bank and starts a flush of the bank just finished. Samples before the first
accepted boundary are passed through but not folded.

A boundary is accepted when the clear has finished and no flush is pending. A flush is pending from the boundary that
starts it until its last word has been read and cleared. It stops being pending before its last beat is transferred,
with at most 2 x ``LANES`` + 7 beats still to go. A boundary that arrives while a flush is pending is refused. The
sub-integration then goes on in the same bank, the boundary applies nothing, ``STATUS.OVERRUN`` is set and
``OVERRUN_COUNT`` is incremented.

5.2 Detector
~~~~~~~~~~~~

For each sample and beam, the power is P = x_real\ :sup:`2` + x_imag\ :sup:`2` + y_real\ :sup:`2` + y_imag\ :sup:`2`
(0 to 65,536). The weight is W = min(255, floor(P x SCALE / 2\ :sup:`16`)), with the lane's active ``SCALE``.

5.3 Predictor
~~~~~~~~~~~~~

Each lane holds four slots. The state of a slot is its phase (48 bits, unsigned, turns x 2\ :sup:`48`), its frequency
(72 bits, unsigned, turns per spectrum x 2\ :sup:`72`) and its derivative (48 bits, two's complement, turns per spectrum
squared x 2\ :sup:`72`). At every sample that carries ``in_spectrum``, every slot of every lane advances, enabled or not, in
this order of effect:

- phase becomes phase + frequency[71:24], modulo 2\ :sup:`48`
- frequency becomes frequency + derivative (sign-extended), modulo 2\ :sup:`72`

Both use the values from before the marker. The marker sample and every sample up to the next marker use the advanced
values. One spectrum is 64 samples of ``clk`` at 9.09 ns, or 581.8 ns. A frequency of *f* Hz is therefore
*f* x 581.8 ns turns per spectrum.

5.4 Schedule
~~~~~~~~~~~~

Each lane's ``SCHEDULE`` holds eight entries of a slot number and a length *n* + 1 (1 to 8). A pointer *q* selects the
entry that owns the current spectrum. An accepted boundary sets *q* to 0. Every spectrum marker that is not an accepted
boundary advances *q* by one, and from *n* back to 0. A refused boundary counts as a plain marker. After reset *q* is 0,
every entry is slot 0 and *n* is 0.

5.5 Aligner and gate windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The owning slot's phase and dispersion term (``DISPERSION``, 16 bits, unsigned) and the channel's active coefficient *C*
(16 bits, unsigned) give the sample's phase word

  S = phase[47:16] + DISPERSION x C, modulo 2\ :sup:`32`

and its bin, S[31:25] (0 to 127). Each slot has two gate windows, each with an enable, a start bin and a stop bin. A window
hits when start <= bin <= stop, or, where start > stop, when bin >= start or bin <= stop. A sample passes the gate when
neither window is enabled or an enabled window hits.

5.6 Accumulation
~~~~~~~~~~~~~~~~

A sample is folded in a lane when folding has started, the owning slot is enabled, the sample passes the gate, and the lane's
blanking keeps it: ``BLANK[0]`` drops samples with ``in_cal`` high, and ``BLANK[1]`` drops samples with ``in_cal`` low. A
folded sample adds its weight to word {slot, bin} of the lane's active bank, saturating at 2\ :sup:`32` - 1. Every lane
accepts one sample in every cycle, including back-to-back samples on one word.

5.7 Flush and the profile bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flush reads the finished bank of every lane and sends it as 1,536 beats, lane pairs (0, 1), (2, 3) and (4, 5) in turn.
Beat 512 *p* + *w* carries word *w* of lane 2 *p* in ``profile_data[31:0]`` and word *w* of lane 2 *p* + 1 in
``profile_data[63:32]``. Word *w* is {slot, bin} = {w[8:7], w[6:0]}. With an odd ``LANES`` the last pair sends zero in
bits 63:32. ``profile_last`` is high on the last beat of the flush and low on every other beat. Every word is cleared to
zero after it is read, so the bank starts the next sub-integration empty.

A beat is transferred at a rising edge of ``clk`` with both ``profile_valid`` and ``profile_ready`` high. Once
``profile_valid`` is high it stays high, with ``profile_data`` and ``profile_last`` unchanged, until the beat is
transferred, or until ``rst_n`` withdraws it. ``profile_ready`` may take any value in any cycle. With ``profile_ready``
held high the first beat is offered within 32 cycles of the boundary, and the flush sends one beat in every cycle, 1,536
cycles from its first beat to its last, both included. Back-pressure delays the flush, and with it the next accepted
boundary.

6 Registers
-----------

6.1 Staging and apply
~~~~~~~~~~~~~~~~~~~~~

The per-lane and per-slot registers and the coefficients are staged. A write goes to the staged copy and sets the written
flag of its field. The running (active) copy changes only at an apply. Each field below has its own written flag.

================================  ========================================================================
Field                             Registers that set its flag
================================  ========================================================================
Coefficient *c*                   ``COEFFICIENT[c]``
Lane scale                        ``SCALE``
Lane blanking                     ``BLANK``
Lane schedule                     ``SCHEDULE``
Slot phase                        ``PHASE_LOW``, ``PHASE_HIGH``
Slot frequency                    ``FREQUENCY_0``, ``FREQUENCY_1``, ``FREQUENCY_2``
Slot derivative                   ``DERIVATIVE_LOW``, ``DERIVATIVE_HIGH``
Slot set-up                       ``DISPERSION``, ``GATE``
================================  ========================================================================

An apply is armed by writing ``COMMIT`` with a target boundary number *T*. Boundaries are numbered from 0 after reset, in
the order that they arrive, refused ones included. ``BOUNDARY_COUNT`` holds the number of the next boundary. When
boundary *T* arrives, the armed apply ends:

- if the boundary is accepted, every flagged field is copied from its staged to its active copy, and its flag is cleared
- if it is refused, nothing is copied, the flags stay set, and ``STATUS.APPLY_MISSED`` is set

The copy takes effect for the boundary sample itself, in every lane and in the coefficient table at once. The boundary
sample and all later samples use the new values, and no earlier sample does. A copied phase, frequency or derivative is the
value for the boundary's own spectrum, and replaces that marker's advance (section 5.3) for that field. Fields that were
not flagged keep running without a jump.

A commit whose *T* has already passed, that is (*T* - ``BOUNDARY_COUNT``) modulo 2\ :sup:`16` >= 2\ :sup:`15`, arms
nothing and sets ``STATUS.APPLY_MISSED``. A commit ends any apply that is armed. ``TARGET`` takes the written *T*, and the new commit arms or misses as above. ``STATUS.APPLY_ARMED`` is
high from the commit until the apply ends. The host waits for it to fall before it stages the next set.

6.2 Global registers
~~~~~~~~~~~~~~~~~~~~

Addresses are byte addresses of 32-bit registers, and ``cfg_address[1:0]`` is ignored. Unused bits read as 0. An address
that is not listed reads as 0 and ignores writes, and the access is acknowledged as usual. The global registers are listed
below.

=======  ==================  ====  ==========  ==============================================================
Address  Register            Type  Reset       Fields
=======  ==================  ====  ==========  ==============================================================
0x0000   ``ID``              RO    0x464F0006  [31:8] 0x464F00, [7:0] ``LANES``
0x0004   ``STATUS``          RO    0x08        [0] ``APPLY_ARMED``, [1] ``APPLY_MISSED`` (W1C), [2] ``OVERRUN``
                             W1C               (W1C), [3] ``CLEARING``, [4] ``FLUSHING`` (a flush is pending),
                                               [5] ``FOLDING`` (folding has started)
0x0008   ``COMMIT``          WO    --          [15:0] target boundary *T*, reads as 0
0x000C   ``TARGET``          RO    0           [15:0] target of the armed or last apply
0x0010   ``BOUNDARY_COUNT``  RO    0           [15:0] number of the next boundary
0x0014   ``OVERRUN_COUNT``   RO    0           [15:0] refused boundaries (overruns), modulo 2\ :sup:`16`
0x0100   ``COEFFICIENT[c]``  RW    --          at 0x0100 + 4 *c*, *c* = 0 to 63, [15:0] staged coefficient
=======  ==================  ====  ==========  ==============================================================

``STATUS`` resets to 0x08 because ``CLEARING`` stays set until the clear ends (section 5.1). Writing 1 to ``STATUS[1]``
or ``STATUS[2]`` clears that bit. The other ``STATUS`` bits ignore writes. The ``STATUS`` bits and counters that a
boundary changes do so at the first rising edge of ``clk`` after the edge that takes the boundary.

6.3 Lane registers
~~~~~~~~~~~~~~~~~~

Lane *L* occupies 0x1000 + 0x200 *L* to 0x11FF + 0x200 *L*. Lanes from ``LANES`` up are addresses that are not listed
(section 6.2). The registers of a lane are listed below with their offsets. Slot *s* (0 to 3) occupies offsets
0x040 + 0x40 *s* to 0x07F + 0x40 *s*. Every lane register is RW and reads its staged copy. Staged copies are not reset.

==============  =====================  ==============================================================================
Offset          Register               Fields
==============  =====================  ==============================================================================
0x000           ``SCALE``              [15:0] detector scale
0x004           ``BLANK``              [0] drop samples with ``in_cal`` high, [1] drop samples with ``in_cal`` low
0x008           ``SCHEDULE``           [2i+1:2i] slot of entry *i* (*i* = 0 to 7), [18:16] *n* (length - 1)
slot + 0x00     ``PHASE_LOW``          [31:0] phase bits 31:0
slot + 0x04     ``PHASE_HIGH``         [15:0] phase bits 47:32
slot + 0x08     ``FREQUENCY_0``        [31:0] frequency bits 31:0
slot + 0x0C     ``FREQUENCY_1``        [31:0] frequency bits 63:32
slot + 0x10     ``FREQUENCY_2``        [7:0] frequency bits 71:64
slot + 0x14     ``DERIVATIVE_LOW``     [31:0] derivative bits 31:0
slot + 0x18     ``DERIVATIVE_HIGH``    [15:0] derivative bits 47:32
slot + 0x1C     ``DISPERSION``         [15:0] dispersion term
slot + 0x20     ``GATE``               [6:0] window 0 start, [13:7] window 0 stop, [14] window 0 enable,
                                       [21:15] window 1 start, [28:22] window 1 stop, [29] window 1 enable,
                                       [31] slot enable
==============  =====================  ==============================================================================

The active copies reset as follows: slot enable, window enables and ``BLANK`` to 0, ``SCHEDULE`` to 0. Active phase,
frequency, derivative, dispersion, window bounds, scale and coefficients have no reset and are unknown after every
``rst_n`` until applied. After ``rst_n`` the host therefore stages and applies every field of every slot it enables, every
lane's ``SCALE`` and every coefficient before it uses the profiles.

7 Register port
---------------

7.1 Handshake
~~~~~~~~~~~~~

An access is a four-phase handshake on ``cfg_clk``:

1. The host drives ``cfg_address``, ``cfg_write`` and ``cfg_write_data`` and raises ``cfg_req``. It may do so only while
   ``cfg_ack`` is low, and holds all four stable until it has seen ``cfg_ack`` high.
2. The block performs the access in the sample domain and raises ``cfg_ack``. After a read, ``cfg_read_data`` holds the
   value while ``cfg_ack`` is high.
3. The host lowers ``cfg_req``, at any time after it has seen ``cfg_ack`` high.
4. The block lowers ``cfg_ack`` at the first rising edge of ``cfg_clk`` that sees ``cfg_req`` low.

Internally the request crosses to the ``clk`` domain as a level through a two-flop synchronizer, and the acknowledge returns
the same way. The ``cfg_clk`` side lowers its internal request as soon as it sees the internal acknowledge, and raises
``cfg_ack`` in the same cycle, so the sample domain never sees one host request twice. It starts a new access only while
the returned acknowledge is low. The ``clk`` side performs an access once per rising edge of its synchronized request, and
returns the acknowledge only if the synchronized request stayed high for the whole access. An access whose request falls
before it is done is finished without an acknowledge.

A read returns the value that the register holds in one cycle of ``clk`` between the rise of ``cfg_req`` and the rise of
``cfg_ack``, and a write takes effect in one such cycle. At the nominal clocks and with both domains out of reset,
``cfg_ack`` rises at the third to seventh rising edge of ``cfg_clk`` after the first edge that sees ``cfg_req`` high, when
``cfg_req`` was low at the two edges before that one. A global register or a coefficient takes 3 edges, a lane register
4 to 6, and a staging write held behind an apply (section 7.2) at most 7. A request raised sooner after ``cfg_ack``
falls, or first seen at the first rising edge of ``cfg_clk`` after ``rst_n`` rises, can take one edge more.

7.2 Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below are where two requests can meet on one register or resource. Each gives the outcome.

+--------------------------------------------------+----------------------------------------------------------------------------+
| Case                                             | Outcome                                                                    |
+==================================================+============================================================================+
| ``COMMIT`` done in the cycle in which boundary   | The boundary comes first. It is counted, and the commit's *T* is compared  |
| *T* reaches the first feed stage                 | with the new count, so *T* has passed and ``APPLY_MISSED`` is set          |
+--------------------------------------------------+----------------------------------------------------------------------------+
| ``COMMIT`` written while an apply is armed       | The armed apply ends unapplied, and the new commit arms or misses          |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Staging write while an apply is armed            | Allowed. The write sets its flag, and is copied at the target boundary if  |
|                                                  | it was done before that boundary was taken                                 |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Staging write while an apply is travelling along | Held in the sample domain until the boundary sample has passed the last    |
| the lanes                                        | lane, then done. Its flag is set for a later apply, and ``cfg_ack`` is     |
|                                                  | late by those cycles                                                       |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Boundary during the post-reset clear             | Refused without overrun, and an apply that targets it is missed            |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Boundary during a flush                          | Refused with an overrun (section 5.1)                                      |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Apply that targets a refused boundary            | Missed. Nothing is copied, the flags are kept and ``APPLY_MISSED`` is set  |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Read of a running phase, frequency or derivative | Returns the staged value. The active state cannot be read                  |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Write of ``STATUS`` in the cycle that sets a bit | The set wins                                                               |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Access during ``rst_n``                          | Not answered until the sample domain is out of reset, then done on the     |
|                                                  | reset state                                                                |
+--------------------------------------------------+----------------------------------------------------------------------------+
| Access during ``cfg_rst_n``                      | Abandoned. Its write is done once or not at all, and ``cfg_ack`` stays     |
|                                                  | low. A request still high at the third rising edge of ``cfg_clk`` after    |
|                                                  | the release is a new access, done and answered, even if the host had seen  |
|                                                  | ``cfg_ack`` for it before the reset                                        |
+--------------------------------------------------+----------------------------------------------------------------------------+
| ``rst_n`` while ``cfg_ack`` is high and          | The sample domain never repeats the access, because the request that it    |
| ``cfg_req`` has not yet fallen                   | had seen was already lowered                                               |
+--------------------------------------------------+----------------------------------------------------------------------------+

8 Test ports
------------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` high every clock gate is open and the reset
synchronizers pass their reset inputs straight through. With ``scan_en`` high every register of the ``clk`` domain shifts
along chains 0 to 14 and every register of the ``cfg_clk`` domain along chain 15, from ``scan_in[i]`` to ``scan_out[i]``.
Until the chains are stitched in the layout, ``scan_out`` is 0.
