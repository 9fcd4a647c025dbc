Fold engine: plan
=================

1 The design
------------

The fold engine is one of four identical engines behind the channelizer of a multi-beam pulsar timing back end. Each engine
takes the same six beams of dual-polarization voltages, one sample per beam per cycle of the 110 MHz sample clock, and
folds the total intensity of each beam into 128-bin profiles for four pulsar slots. Finished profiles leave over
a 64-bit valid/ready profile bus while folding goes on, and the input bus leaves the east edge unchanged four cycles later
for the next engine. The behaviour at the ports and in the registers is specified in Fold engine: interface, which this
plan implements.

The block is built flat, as one level named ``fold_engine``, in sky130A with the ``sky130_fd_sc_hd`` cells and twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x 416.54 um, 0.2845 mm\ :sup:`2` each, 3.414 mm\ :sup:`2` together).
It is not partitioned, because the pass-through, flush and register buses cross every lane and the logic of each lane is
tied to its two SRAMs.

The lane count is the parameter ``LANES`` of ``fold_engine``. Six lanes are planned, and the trial synthesis sets
``LANES`` within 3 to 6, nearest the planned 80,000 cells. At six lanes the trial synthesis gave 70,331 cells, of them
22,936 registers, so ``LANES`` stays at 6, the count nearest 80,000. The planned size is corrected to about 70,000
synthesized cells, which scan, repair and the clock tree bring to about 111,000 placed cells. All units and the flush allow an odd count, in which the last
lane pair has one lane. Sizes in this plan are for six lanes.

2 Units
-------

2.1 Global units
~~~~~~~~~~~~~~~~

The units are listed below. Each is a module in a separate file, and the SRAM, the clock gate and the two synchronizers
sit behind wrappers (section 2.3).

=====================  =========  ====================================================================================
Unit                   Instances  Function
=====================  =========  ====================================================================================
``sample_feed``        1          Stages S1 to S4 of the input bus, boundary decision at S1, taps to the lanes
``coefficient_table``  1          64 staged and 64 active 16-bit channel coefficients, looked up from S1's channel
``config_port``        1          ``cfg_clk`` side of the register port, its handshake and its held address and data
``register_bus``       1          Access decoding, global registers, commit, pipelined bus along the lanes     
``beam_lane``          ``LANES``  Detector, predictor, aligner, accumulator, lane registers and two SRAMs
``flush_sequencer``    1          Post-reset clear, bank state, readout and clear of the finished banks
``profile_output``     1          Beat FIFO with credits and the profile registers at the pins
=====================  =========  ====================================================================================

``sample_feed`` carries the input bus through S1 to S4. S1 captures the input ports. Its valid bit has a reset, and its
data fields are clock-gated by ``in_valid``, so they hold the last sample while none arrives. At S1 the boundary decision
is made from S1's contents, the flush sequencer's state (clear done, flush pending, folding, bank) and the apply state
(armed, target, boundary count). These side fields and the channel's coefficient are registered into S2 beside the sample,
and S2 to S4 carry both. The boundary count and the armed apply live here, beside the decision that uses them, and a
commit in the cycle of a boundary is compared with the count after that boundary.

``coefficient_table`` holds a written flag for each coefficient. At an apply the flagged entries are copied to the active
copy at the same edge at which the boundary sample leaves S1, so the lookup for that sample reads the staged coefficient.
Every other sample reads the active one.

``config_port`` registers the host's request and holds address, write flag and write data from the start of an access
until its acknowledge returns. Its request level crosses to ``clk`` and the acknowledge level crosses back, each through a
``bit_synchronizer``. It lowers its internal request as soon as it sees the returned acknowledge, raises ``cfg_ack`` in the
same cycle and holds it until ``cfg_req`` falls. It starts a new access only while the returned acknowledge is low.

``register_bus`` performs one access for each rising edge of its synchronized request, and returns the acknowledge only if
that request is still high when the access is done. It decodes the global registers, the coefficients and the lane windows
of Fold engine: interface, section 6, and drives a write and read bus along the lanes with one register stage for each
lane column. Staging writes are held while an apply travels from S1 to past the last lane's tap (section 3.5).

``flush_sequencer`` sits at the west end of the channel. It clears both banks of all lanes after reset, keeps the bank,
folding and flush-pending state, and after each swap reads and clears the finished banks (section 3.4). ``profile_output``
sits in the south-east corner of the channel and holds the beat FIFO and the registers at the profile pins.
``profile_ready`` reaches only the FIFO's read side and the clock gate of those registers, so no output depends on it
within the cycle.

2.2 Beam lane
~~~~~~~~~~~~~

Each ``beam_lane`` holds the units below and two ``sram_bank`` instances: bank 0 in the north row and bank 1 in the south
row of its column.

==================  ==================================================================================================
Unit                Function
==================  ==================================================================================================
``detector``        Power of the four 8-bit fields (17 bits), times the 16-bit scale, shifted by 16, saturated to 8 bits
``predictor``       Four slots of phase (48 bits), frequency (72 bits) and derivative (48 bits), staged and active, and
                    the eight-entry schedule. All four slots advance at every spectrum marker
``aligner``         Dispersion term times the channel coefficient, added to the owning slot's phase. Gives the bin and
                    the hits of the slot's two gate windows, then the fold decision
``accumulator``     Saturating 32-bit read-modify-write into the active bank, with forwarding. Lends the finished
                    bank's ports to the flush and the post-reset clear
``lane_registers``  Staged copies, written flags and active copies of the lane's and its slots' registers
==================  ==================================================================================================

Each slot has four written flags (phase, frequency, derivative and set-up), and the lane has one each for scale, blanking
and schedule. At the sample that carries the apply, each flagged field is copied to its active copy and its flag cleared.
The detector and the aligner are pipelined for 9.09 ns at the slow corner, with about 7 ns of logic in a stage at most, so
the 16 x 16 multiply of the aligner takes two stages.

2.3 Wrappers
~~~~~~~~~~~~

The wrappers are listed below. They hold the only instances of kit cells and macros in the RTL.

======================  ==============================================================================================
Wrapper                 Contents
======================  ==============================================================================================
``sram_bank``           One SRAM. Port 0 writes (``csb0`` and ``web0`` active low, ``wmask0`` all ones), port 1 reads,
                        ``dout1`` leaves unregistered. ``clk0`` and ``clk1`` both come from ``clk``
``clock_gate``          ``sky130_fd_sc_hd__sdlclkp``, with the enable on ``GATE`` and ``test_mode`` on ``SCE``
``bit_synchronizer``    Two flops with an asynchronous clear
``reset_synchronizer``  Two flops, asserted asynchronously and released synchronously. With ``test_mode`` high the
                        output follows the reset input
======================  ==============================================================================================

3 Pipeline and latencies
------------------------

3.1 Sample feed and pass-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four stages of the feed are placed as below, about 1.5 mm apart along the bus corridor in the middle of the channel.

=====  =========================================  =================================  ===========
Stage  Place                                      Contents                           Lanes fed
=====  =========================================  =================================  ===========
S1     West edge, beside the ``in_`` buffers      Input ports                        none
S2     About one third of the width               Sample and side fields             0, 1
S3     About two thirds of the width              Sample and side fields             2, 3
S4     East edge, beside the ``out_`` buffers     Sample and side fields             4, 5
=====  =========================================  =================================  ===========

Values at the ``in_`` ports at rising edge *k* are in S1 after edge *k* and in S4 after edge *k* + 3, and S4 drives the
``out_`` ports. The pass-through takes exactly four cycles and needs no other logic. Lane *L* takes its tap bundle from
stage 2 + *L*/2 (integer division). The fields of the bundle are given below, all aligned to one sample.

===================  ====  =======================================================================================
Field                Bits  Meaning
===================  ====  =======================================================================================
``tap_valid``        1     The sample is valid
``tap_beam``         32    This lane's beam field of ``in_data``
``tap_spectrum``     1     ``in_spectrum`` of the sample
``tap_cal``          1     ``in_cal`` of the sample
``tap_accept``       1     The sample is an accepted boundary. Bank and folding fields already show the new state
``tap_apply``        1     The sample carries the apply. It uses the new values itself
``tap_folding``      1     Folding has started
``tap_bank``         1     Bank into which the sample folds
``tap_coefficient``  16    The channel's active coefficient, already the new one when ``tap_apply`` is set
===================  ====  =======================================================================================

Only valid samples carry ``tap_spectrum``, ``tap_accept`` or ``tap_apply``. Lanes 4 and 5 see a sample two cycles after
lanes 0 and 1, so the lanes swap banks and apply at the same sample, though not in the same cycle.

3.2 Lane pipeline
~~~~~~~~~~~~~~~~~

A lane registers its tap, forms the weight in the detector and, in parallel, the owning slot's phase in the predictor. The
predictor advances all four slots at a ``tap_spectrum`` sample before the aligner reads them, so the marker sample itself
uses the advanced values. The aligner then gives the bin and the fold decision, and the accumulator receives a fold
operation with its bank, address {slot, bin} and weight. The depth from tap to the accumulator is fixed in the RTL, so a
lane reports that it has drained a fixed number of cycles after its ``tap_accept`` sample.

3.3 Read-modify-write
~~~~~~~~~~~~~~~~~~~~~

The SRAM captures its inputs at a rising edge and gives read data after the following falling edge, so a read has half a
cycle. An operation whose read address is at the SRAM in cycle *c* runs as below.

===========  =======================================================================================================
Cycle        Operation *k*
===========  =======================================================================================================
*c*          Read address of port 1 at the SRAM, captured at the edge that ends the cycle. Compares registered
*c* + 1      ``dout1`` valid after the falling edge, captured in the read-data register at the end of the cycle
*c* + 2      Select, 3:1 mux, 32-bit saturating add. The result drives ``din0`` directly and is captured in the
             distance-one register. The write is captured at the end of the cycle
===========  =======================================================================================================

The two operations behind *k* cannot use the SRAM's word, as the table below shows. Both take *k*'s result from a result
register ahead of the adder, distance one winning over distance two when both match.

=============  ==============================================  ===============================
Operation      Its read at the SRAM                            Source of the old value
=============  ==============================================  ===============================
*k* + 1        Captured one edge before *k*'s write            Distance-one register
*k* + 2        Captured at the edge of *k*'s write             Distance-two register
*k* + 3        Captured after *k*'s write                      Read-data register
=============  ==============================================  ===============================

The SRAM leaves a read of the word that is written at the same edge undefined, so an operation that matches at distance two
does not read the bank at all. The compares of {bank, address} against the two operations ahead are made in cycle *c* and
registered, so the loop in *c* + 2 holds only the registered select, the 3:1 mux, the adder and the saturation, followed by
about 1 mm of route round the macro to ``din0`` (section 5.2). At the slow corner this is estimated at 6 to 7 ns against
8.4 ns after the 5% derate. In the first placement it took 4.2 ns of logic and 3.3 ns of buffers over the route, with
0.32 ns to spare. The ``din0`` setup time in that
figure rests on the SRAM's typical-only model, so the margin is an estimate.

3.4 Flush
~~~~~~~~~

After ``rst_n`` is released, the flush sequencer writes zero to all words of both banks in all lanes through port 0, one
word in each cycle, while ``STATUS.CLEARING`` is set. The clear request travels the lane columns like a flush request.

At an accepted boundary the bank bit of the following samples toggles at S1. Operations already in a lane finish into the
old bank, and the lane pulses ``drained`` once its last read-modify-write there has been written. The sequencer keeps one
flag per lane and starts reading when all lanes have drained. It then reads word *w* of both lanes of a pair with one
request, *w* from 0 to 511, pairs (0, 1), (2, 3) and (4, 5) in turn, and issues one request in each cycle in which it
holds a credit. The first accepted boundary after the clear starts folding and flushes nothing.

A lane reads on port 1 of the finished bank and writes zero to the same word on port 0 one cycle later, from its registered
read address, because a read and a write of one word at the same edge are undefined. Its ``flush_read_data`` is valid
exactly 3 cycles after the request reaches it. The flush never uses the bank that the accumulator is folding into.

Requests travel west to east through one register stage in each lane column, and the read data follows through a second
set of stages in step with them, so all lanes have the same latency from request to the east end. Lane 2\ *p* puts its
word in bits 31:0 of the beat and lane 2\ *p* + 1 in bits 63:32, with zero there when the pair has one lane. The last
request carries ``profile_last``. Each beat that leaves the FIFO of ``profile_output`` returns a credit east to west
through one stage a column. The credit loop is about 2 x ``LANES`` + 6 cycles: ``LANES`` + 4 from a request to its beat at
the east end, two through the FIFO and its credit register, and ``LANES`` back. The FIFO holds 2 x ``LANES`` + 6 beats (18
at six lanes) and the sequencer starts with as many credits, so with ``profile_ready`` high a flush sends one beat per
cycle, 1,536 beats in 1,536 cycles.

A flush is pending from its boundary until its last word has been read and cleared. Beyond its 1,536 read cycles that time
holds the drain of the slowest lane and the trip of the last request along the columns, which the design keeps under 64
cycles, one spectrum. A sub-integration of 1,600 cycles (25 spectra of 64 samples) or more then never overruns while
``profile_ready`` stays high.

3.5 Register access
~~~~~~~~~~~~~~~~~~~

A host access crosses to ``clk`` in two to three cycles, runs in ``register_bus`` and returns through the acknowledge's
synchronizer, in the time given in Fold engine: interface, section 7.1. A lane register is reached over the lane bus,
one stage a column, and answers with registered read data in the cycle after ``reg_read``, held until the next read.

The apply is marked at S1 and each lane copies its flagged fields when the marked sample reaches its tap, up to three
cycles later. A staging write in those cycles would race the copy, so ``register_bus`` holds staging writes to lanes and
coefficients from the cycle in which the apply is marked until the boundary sample has passed the last lane's tap. The
held write is then done, its flag is set for a later apply, and its acknowledge is late by those cycles.

An access that ``cfg_rst_n`` abandons must have ended before the ``clk`` side can see a new request, which is at least
4 + 2 cycles of ``cfg_clk`` (240 ns, 26 cycles of ``clk``) after the reset began. The longest access in the sample domain,
a staging write to the last lane held behind an apply, is therefore kept well under 26 cycles of ``clk``.

4 Clocks, resets and modes
--------------------------

4.1 Clocks
~~~~~~~~~~

The block has the two clocks below, asynchronous to each other.

=============  ========  ===========  ==================================================================================
Clock          Period    Pin          Registers
=============  ========  ===========  ==================================================================================
``clk``        9.09 ns   West edge    Sample domain: feed, lanes, SRAM ``clk0`` and ``clk1``, register bus, flush, profile
``cfg_clk``    40 ns     North edge   Register-port domain: ``config_port`` and its synchronizers
=============  ========  ===========  ==================================================================================

The only crossings are between ``config_port`` and ``register_bus``. The request and acknowledge levels pass through
two-flop synchronizers. Address, write flag and write data are held while the request is high, and read data while the
acknowledge is high, so they cross as qualified data. All paths between the clocks are bounded by a maximum delay of one
``clk`` period with clock latency ignored and no hold check, because the qualified buses are read two or more cycles after
they settle.

One tree serves ``clk``, with the SRAMs' ``clk0`` and ``clk1`` balanced against the flops and the clock gates as nodes of
the tree. It also balances the port registers at the west and east edges, 4.5 mm apart, because the port budgets count
from the mean clock arrival at those registers. ``cfg_clk`` has a small separate tree. Release 1.1 builds the upper part of
the ``clk`` tree by script (section 4.6).

Setup is timed at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, with 270 ps of setup and 50 ps of hold
uncertainty and 5% OCV. The SRAMs have a typical view only and carry a 10% derate, so the timing figures of SRAM pins are
estimates.

4.2 Resets
~~~~~~~~~~

Each reset has a ``reset_synchronizer`` on its own clock. Its reset input is asserted asynchronously and released at the
second rising edge of that clock, and the first transfer that the domain can accept is at the third. A second
``reset_synchronizer`` of each reset, on the other domain's clock, clears the register port's synchronizer in that
domain: ``rst_n`` the acknowledge synchronizer on ``cfg_clk``, and ``cfg_rst_n`` the request synchronizer on ``clk``. An
acknowledge that the sample domain raised just before ``rst_n`` fell then never finishes the access, which the sample
domain takes again after its release, because the port side keeps its request through the reset. All control registers and
valid bits of a domain reset from the synchronizer's output, and datapath registers have no reset. With ``test_mode`` high
the synchronizers pass the reset inputs straight through. The reset inputs are bounded to one period of their own clock on
the way to their synchronizers, with no hold check, because their release is synchronized again.

A two-flop synchronizer shows a level change on the second or third edge of its clock. A reset of one domain forces that
domain's handshake level low at once, and the reset must last until the other domain has seen it low, or that domain could
take the level after the reset for the same transfer. Three edges of ``cfg_clk`` take up to 120 ns, which is 13.2 cycles
of ``clk``, and three edges of ``clk`` take 27 ns. Each reset is therefore held low for at least 4 cycles of ``cfg_clk``
and 16 cycles of ``clk``, 160 ns at the nominal clocks, which leaves one cycle of ``cfg_clk`` as margin.

A reset of one domain alone returns that domain to its reset state and leaves the other running, with the full list of
effects in Fold engine: interface, section 3.2.

- ``rst_n`` empties the pass-through, idles the profile bus, abandons a flush and clears the status, counters, written
  flags and armed apply. Staged registers and active datapath values keep their contents. After release both banks are
  cleared, and folding starts at the first accepted boundary after the clear. An open access waits and is then done once,
  on the reset state, because the ``cfg_clk`` side has kept its request.
- ``cfg_rst_n`` drops ``cfg_ack`` and abandons the open access. The ``clk`` side finishes an access that it has begun but
  does not acknowledge it, so a write is done once in full or not at all. The sample domain goes on folding.

4.3 Modes
~~~~~~~~~

The two modes below are signed off, each at both corners.

=========  ==========  ============  ===========  =============  ==========================================
Mode       ``clk``     ``cfg_clk``   ``scan_en``  ``test_mode``  Use
=========  ==========  ============  ===========  =============  ==========================================
func       9.09 ns     40 ns         0            0              Normal operation
shift      40 ns       40 ns         1            1              Scan shift at 25 MHz
=========  ==========  ============  ===========  =============  ==========================================

4.4 Scan
~~~~~~~~

All flops are replaced by their scan equivalents after the floorplan, and the chains are stitched by location after a
first global placement. There are 16 chains. Chain 15 holds all registers of the ``cfg_clk`` domain and nothing else, and
chains 0 to 14 share the ``clk`` domain's registers evenly, to within one flop. Each chain has one clock, so no lockup
latch is needed. A synchronizer's first stage never ends a chain, so a scan output never carries a value that has just
crossed clocks. ``scan_en`` and ``test_mode`` each get a buffer tree, and in shift mode the scan ports have 10 ns in and
out of the 40 ns period. With 22,851 registers on ``clk`` and 85 on ``cfg_clk``, chains 0 to 14 hold 1,523
or 1,524 flops and chain 15 holds 85. Until the chains are stitched,
``scan_out`` is tied to 0 in the RTL.

4.5 Clock gating
~~~~~~~~~~~~~~~~

Every register bank with an enable is clocked through a ``clock_gate``: staging and active registers, predictor state, the
flush pipeline and the data fields of the feed stages. Each gate drives at least about eight flops, since a smaller bank
saves less power than the gate costs. The gate's ``SCE`` pin is driven by ``test_mode``, so in test all gates are open and
all flops shift and capture. The enable's setup to the gate's latch is timed as a clock-gating check.

4.6 Clock structure of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 left the whole ``clk`` tree to the tree builder. Its registers were 29 to 30 cells from the pin and 4.88 ns
late at ss_100C_1v60, and with 5% OCV on that depth about 0.49 ns of launch-after-capture skew stood on the worst setup
paths. Release 1.1 builds the upper tree by script, from the data flow, and leaves the tree builder only the trees below
six taps, one in each lane column.

The trunk runs from the ``clk`` pin on the west edge (y = 871.4 um) along the middle of the bus corridor to a central point
C at x = 2,259.5 um, the midline of the gap between columns 2 and 3. From C a west and an east branch run 1,114.4 um to the
half-centres H at the centres of columns 1 and 4. Each H feeds three taps: those of columns 0 and 2 (or 3 and 5), 742.9 um
away along the corridor, and that of its own column through a branch that runs 371 um along the corridor and back, so that
it drives the same wire as its neighbours at every corner. Every stage is one ``clkinv_16``, and every path from the pin
passes 16 of them before its tap, a ``clkbuf_16``, so the clock keeps its sense. The trunk has 40 inverters and 6 taps. The
horizontal wires lie on met3, because the met4 straps cross the channel every 13.6 um and a met4 trunk would meet one at
every strap. Each tap stands in the corridor between two met4 straps, and its net leaves it on met4 into the column.

The pitch is derived from met3's capacitance of 0.215 fF/um and resistance of 0.157 ohm/um, with each stage driving its
wire and the next inverter, at ss_100C_1v60. The table below was computed with the static timer on a chain of identical
stages, in the middle of the chain.

=============  ===========  ============  ==========  ===========
Cell           Wire (um)    Stage (ns)    Slew (ns)   ns/mm
=============  ===========  ============  ==========  ===========
``clkinv_16``  200          0.134         0.099       0.67
``clkinv_16``  300          0.159         0.123       0.54
``clkinv_16``  380          0.180         0.141       0.48
``clkinv_16``  450          0.198         0.157       0.45
``clkinv_8``   300          0.206         0.167       0.69
``clkbuf_16``  300          0.322         0.142       1.08
=============  ===========  ============  ==========  ===========

A ``clkinv_16`` stage reaches about 380 um within 0.14 ns of slew, and ``clkbuf_16``, which holds two stages of its own,
only about 290 um at twice the delay per millimetre. Routing adds coupling that the chain leaves out, so the stages aim at
about 0.12 ns and at most 290 um, which leaves the 0.14 ns limit on every tree pin about 20 ps for the routed wires. The
trunk's stages are placed as below. The first stands at the pin and the last, the tap, at the column's centre.

=================  ===========  ======  ===========  ============  ===========
Segment            Length (um)  Stages  Pitch (um)   Stage (ns)    Delay (ns)
=================  ===========  ======  ===========  ============  ===========
Pin to C           2,249        8       281          0.154         1.23
C to H             1,114        4       279          0.154         0.62
H to outer taps    743          4       186          0.127         0.51
H to its own tap   743          4       186          0.127         0.51
Pin to every tap   4,106        16                                 2.36
=================  ===========  ======  ===========  ============  ===========

C and each H drive two or three branches, so the stage before them sees two or three inverter inputs at the end of its
wire. The script that builds the trunk times every tap on the placed wires at ss_100C_1v60, with the layout's own estimate
of parasitics, and fails if two taps differ by more than 30 ps (tap balance). The routed taps are reported again at
ss_100C_1v60 and ff_n40C_1v95.

Below each tap the tree builder builds one tree over every clock pin in the column: the lane's clock gates, its ungated
registers and its four SRAM clock pins, with the corridor's feed, flush and register bus stages of that column. The tap of
column 0 also serves the west end, with S1, the coefficient table and the register bus, and that of column 5 the east
edge and the south-east corner, with S4 and the profile output. The trunk is held against change, and the tree builder
is given the whole clock, so that it builds only below the taps, behind every gate as well, and balances the gated
branches against the rest. A ``sdlclkp_4`` alone reaches 0.16 ns of slew into 57 fF at ss, and its largest banks hold 145
flops, so every gated net needs its own tree. Given the six tap nets and the 671 gated nets by name instead, the tree
builder built each net's tree alone, and the registers' arrivals spread over 3.2 ns in a trial on the placement of run
R29. Given the whole clock, they spread over 0.54 ns, and without the skew bound of release 1.0 their median was 0.57 ns
earlier. The tree builder puts no new cell inside a fence, so the lane fences are lifted for the tree stage and set again
after its legalization, where the tree's cells join their lanes: with the fences in place the trees were built from the
corridor and the strips, and after routing 25,000 of 31,000 tree pins were over the slew limit (runs R35 to R42, R43). A lane holds 2,907 registers, 2,838 of
them behind 77 gates, and a tree of that size takes about 1.2 ns at ss below its tap, from two or three buffer levels,
the gate (0.38 to 0.60 ns) and a short tree behind it. The tap's own stage is counted there. The gated and ungated
registers of each column are reported apart after the tree, since the 622 ungated flops, among them the valid bits of
the feed stages, would arrive a gate's delay early if the tree builder did not balance them. Their means must agree
within 0.15 ns in each column, and an early branch is delayed by a buffer in front of its loads before repair.

The predicted ``clk`` insertion at the registers is given below. The ratios between corners are release 1.0's (run R23), 0.565 at tt and 0.387 at ff, so these are estimates.

================  ==========  ===========  ==========
Corner            Trunk (ns)  Below (ns)   Total (ns)
================  ==========  ===========  ==========
ss_100C_1v60      2.36        1.2          3.6
tt_025C_1v80      1.33        0.7          2.0
ff_n40C_1v95      0.91        0.5          1.4
================  ==========  ===========  ==========

The trials of release 1.1 (runs R25 to R37) did not bear this out. The trunk itself came out as derived, 0.15 to 0.18 ns a
stage with the taps within 3 ps, but the pin's first stage and the tap buffer bring the taps' outputs to 3.03 ns, and the
trees below the taps took 2.0 to 2.8 ns, not 1.2 ns: the tree builder branches two ways at most levels, and a gate placed
by its enable's logic stood up to 450 um from its registers. The registers' mean insertion after the tree was 5.02 ns at
best (R37), against the target of 3.9 ns and release 1.0's 4.88 ns. Every clock gate is now moved to the centre of its
registers before the tree is built. A tree below the taps with fewer and wider levels, or taps nearer the registers'
banks, is still to be designed.

Release 1.0's own tree stage sets a floor for that target. The clock inputs of its 671 gates see the clock at 4.17 ns on
average and its registers at 5.00 ns, so a gate and the trees behind it take about 0.83 ns, and 22,314 of the 22,936
registers sit behind a gate. With the trunk's 3.03 ns to the tap outputs, a gate beside its tap would put the median
register at about 3.86 ns, so a median of 3.9 ns leaves no time for the tree between a tap and its gates, which stand up
to about 770 um away. Ten settings of the tree builder on release 1.0's placement (trials T17 to T26 of the release
1.1 layout trials, section 5) gave a median of 4.94 ns at best, and none gave less clock power than 3% under release
1.0's.

The port registers sit at both edges, 4.5 mm apart: S1 under the tap of column 0 and S4 and the profile output under that
of column 5. Both taps are 16 stages from the pin at matched delay, so the port registers stay near the mean arrival that
the port budgets count from. The column trees differ in size, since columns 0 and 5 carry the shared units as well, and the
tree builder does not balance one tap's tree against another's. The port paths hold only a buffer and a register, so their
slack moves with the clock alone, and the bounds are set per port group against the mean over all registers at ss: the
``in_`` and ``profile_ready`` registers capture no earlier than -0.16 ns, and the ``out_`` and profile output registers
launch no later than +0.11 ns. With release 1.0's +0.357 and +0.360 ns at revision B's budgets and spreads of -0.109 and
+0.051 ns, these bounds keep revision B's floors of +0.30 ns. Hold of each port group at ff_n40C_1v95 may not fall below
release 1.0's (section 8). Where a bound is missed, taps 0 and 5 are trimmed by a delay stage after the column trees are
built. Each SRAM's clock pins are delayed toward the mean arrival of the registers of their own column, not of the block.

``cfg_clk`` keeps its small tree from the north-west pin, built by the tree builder. The layout holds every clock pin to
0.15 ns at ss, as in release 1.0, and the release 1.1 target of 0.14 ns is checked apart (``make clock-slew-target``).
The slew ECO on the routed database stays in the flow until a run meets the target without it. The non-default rule of
double spacing goes on the trunk's nets, and on the trees below the taps as in release 1.0: without it the routed trees of
run R35 had 9,422 pins over the ECO's aim, as release 1.0's run R9 had foretold.

On release 1.0's placement (plan 1.1 since run R94) the tree builder's own tree stays, and two steps of the slew ECO
shape it further (trials' record, section 12). Every register's clock passes the nine cells from the ``clk`` pin to
the tree's first split, so each is grown to its family's largest size (``CLOCK_TRUNK_GROW``): in R93's tree the
fourth was a ``clkinv_8``, and as a ``clkinv_16`` it took the median arrival at ss 32 ps earlier, with no change of
skew; the median at ss came to 4.865 ns against release 1.0's 4.884 ns (R125, SO44). And since the metal fill adds up
to 6 ps to a tree net without the rule, the ECO's rounds run once more after the later stages with the fill put in
with the flow's own rules and taken out again (``CLOCK_SLEW_FILL_CHECK``): the routed tree then read 0.147 ns after the
fill, against 0.150 ns without those rounds and release 1.0's 0.148 ns (R115, R125).

5 Floorplan
-----------

5.1 Outline
~~~~~~~~~~~

The outline is a rectangle with its long axis west to east. Its width comes from the SRAM rows and its height from the
starting utilization of 55%, counted over the core with the cells and the 3.414 mm\ :sup:`2` of SRAM. The width of the core
is the sum of the parts below.

=====================  ==========  ==========================================================================
Part                   Width (um)  Reason
=====================  ==========  ==========================================================================
West clearance         50          SRAM 0's west side pins and their routes
Six SRAMs              4,098.6     6 x 683.1
Five gaps              300         60 each, for the side pins of two lanes and the routes round each macro
East corridor          50          SRAM 5's east side pins and, with the last south gap, the rev. B profile nets
Core width             4,498.6
=====================  ==========  ==========================================================================

The core's height is (cell area + 3.414 mm\ :sup:`2`) / 0.55 divided by that width, so the ratio depends on the
synthesized cell area as below. The channel is the height less two SRAM rows and two strips, 913.1 um.

=============================================  ====================  ===========  =======  ============
Cell area (mm\ :sup:`2`)                       Core (mm\ :sup:`2`)   Height (mm)  Ratio    Channel (um)
=============================================  ====================  ===========  =======  ============
0.71                                           7.50                  1.667        2.70:1   754
0.80                                           7.66                  1.703        2.64:1   790
0.88 (80,000 cells at about 11 um\ :sup:`2`)   7.81                  1.736        2.59:1   823
1.00                                           8.03                  1.784        2.52:1   871
1.04                                           8.10                  1.800        2.50:1   887
=============================================  ====================  ===========  =======  ============

The synthesis of the frozen RTL gives 0.826 mm\ :sup:`2` of cells, so the core is 4,498.8 x 1,716.3 um (7.721 mm\ :sup:`2`) and
the die 4,519.0 x 1,738.1 um, a ratio of 2.60:1 at 55.0% starting utilization.

The die adds 10.12 um (22 sites) west and east and 10.88 um (4 rows) south and north round the core for the pins.

The outline was frozen with the RTL (section 10). The flow's settings now give the die and core as fixed rectangles
(``DIE_AREA`` 0 0 4519.04 1738.08, ``CORE_AREA`` 10.12 10.88 4508.92 1727.20), and the floorplan reports the starting
utilization that results instead of deriving the height again. A later change of the netlist therefore moves the
utilization and leaves the outline where chip integration placed it. The floorplan check holds the starting utilization
between 52% and 58%, and the die and core to the frozen rectangles to the database unit. In run R23 the tree, scan and repairs
took the utilization from 54.9% to 61.0%, so above 58% the final figure would pass 64%, which this floorplan has never
been routed at. Below 52% the outline would be larger than the netlist needs. The specification's limits hold the die area
to 7,855,000 um\ :sup:`2` at most, and the frozen die is 7,854,453 um\ :sup:`2`. A netlist outside the band needs a new
outline, which is a change of the frozen interface.

5.2 Rows, strips and gaps
~~~~~~~~~~~~~~~~~~~~~~~~~

Two rows of six SRAMs run along the north and south edges of the core, each with a strip of standard-cell rows about 40 um
high between it and the core's edge. Column *i* holds lane *i*. The SRAMs are placed as below, in core coordinates before
snapping to the placement grid, with *H* the core's height.

=============  ======  ===========  ====================  ===============
Macro          Row     Orientation  x (um)                y (um)
=============  ======  ===========  ====================  ===============
Bank 0, *i*    North   MX           50 + 743.1 *i*        *H* - 456.54
Bank 1, *i*    South   R0           50 + 743.1 *i*        40
=============  ======  ===========  ====================  ===============

The orientation turns each SRAM's read edge (``dout1``, ``addr1[1:0]``, ``csb1`` and ``clk1``) to the channel. The
read-data registers sit at those pins, within about 100 um, because ``dout1`` may drive only 27.6 fF. The write port
(``din0``, ``wmask0``, ``addr0[1:0]``) and ``addr1[8:7]`` lie on the outer edge, and the side pins (``addr0[8:2]``,
``csb0``, ``web0`` and ``clk0`` on the west side, ``addr1[6:2]`` on the east side) lie in the outer half. The macros block
met1 to met4, so these pins are reached through the gaps and the outer strips, a route of up to about 1 mm round the macro.
Each gap carries about 55 such nets a row, for the lane on each side of it.

Each SRAM has a placement halo of 5 um. Soft placement blockages cover the gaps, the west clearance beside the rows and the
east corridor, so the placer leaves them to routes and their buffers.

5.3 Placement of the units
~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel between the rows holds the logic. A bus corridor along its middle carries the feed stages, the flush request,
data and credit stages and the register bus stages. Lane *i*'s logic fills column *i* of the channel on both sides of the
corridor, with its read-data registers along the channel's north edge for bank 0 and its south edge for bank 1.
``coefficient_table``, ``register_bus`` and ``flush_sequencer`` sit at the west end of the channel, and ``config_port`` at
its north-west corner beside the register-port pins. ``profile_output`` sits in the south-east corner, within reach of the
profile pins of both revisions.

5.4 Pins
~~~~~~~~

The pins are placed by group as below. Each port has one buffer next to its pin, and the port's register sits beside that
buffer, because sign-off requires a buffer at every switching port. Pins on the west and east edges are on met3, and those
on the north and south edges on met2.

================  ====  =====================================================================================
Group             Pins  Edge and span
================  ====  =====================================================================================
Sample input      204   West, across the channel's span (``in_`` ports, ``clk``, ``rst_n``)
Pass-through      202   East, upper part of the channel's span
Profile, rev. A   67    East, lower part of the channel's span, next to the south-east corner
Profile, rev. B   67    South, eastern third, near the last south gap and the east corridor
Register port     85    North, over column 0 (``cfg_`` ports, ``cfg_clk``, ``cfg_rst_n``)
Test              34    North, beside the register port
================  ====  =====================================================================================

5.5 Lane groups and regions of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 placed the channel flat, and the placer drew the eastern lanes west: lane 5's registers sat 0.72 mm west of its
SRAM column, with 11% of them inside it (run R24). Release 1.1 holds each lane to its column. Synthesis keeps the module
path in every cell's name, so a query of ``lane_column[i].*`` finds the whole of lane *i*, its gates and inverters as well
as its registers. Each lane is one placement group with an exclusive region, a fence that the lane's cells may not leave
and no other cell may enter.

The channel runs from y = 470.35 to 1,268.21 um, between the south and north SRAM rows. The parts below stay outside every
region, for the shared units and the nets that span lanes. The global placer spreads the shared units over all of them,
so the coefficient table and register bus, about 0.114 mm2 with scan, fill the west end and the corridor east of it.

======================  ============================================  ==========  =========================================
Part                    Extent (um)                                   Area (mm2)  Contents
======================  ============================================  ==========  =========================================
Corridor band           x 190 to 4,449, y 779.3 to 959.3              0.767       Feed stages S2 and S3, flush and register
                                                                                  bus stages, the clock trunk, and buffers
                                                                                  of nets that span lanes
West end                x 10.1 to 190, whole channel                  0.144       S1 and the ``in_`` buffers, coefficient
                                                                                  table, register bus, flush sequencer,
                                                                                  register port
East edge               x 4,449 to 4,508.9, whole channel             0.048       S4 and the ``out_`` buffers
South-east corner       x 4,209 to 4,449, y 470.35 to 779.3           0.074       Profile output and the profile buffers
Strips, gaps, corridor  Beside and between the SRAM rows              --          Port buffers of the north pins, write
                                                                                  port wiring, revision B's profile nets
======================  ============================================  ==========  =========================================

Each lane's region is its column of the channel, from the midline of the gap on its west to that on its east, above and
below the corridor band. Lane 0's starts at the west end and lane 5's stops at the east edge, and south of the corridor at
the south-east corner. The strips, gaps and east corridor beside the rows stay outside the regions as well: the register
port, test and scan pins stand on the north edge over columns 0 to 2, and revision B's profile nets take the last south
gap and the strip under SRAM 5.

The lane's cells are estimated below from the synthesis of the frozen RTL with module names kept (112,449 um2 a lane),
with 6.26 um2 more for each scan flop and a share of release 1.0's buffers (R23, 317,374 um2 of buffers and inverters in
all, 81% of them taken as the lanes'), 0.173 mm2 in all. The tap cells, fixed in every row, add about 2% of each region.

========  ==================  ==========  ==========  =============
Lane      Region (mm2)        Cells       Estimate    Utilization
========  ==================  ==========  ==========  =============
0         0.360               10,027      0.173       48%
1 to 4    0.459 each          10,027      0.173       38%
5         0.217 + 0.143       10,027      0.173       48%
========  ==================  ==========  ==========  =============

The corridor was first planned 80 um high. Its horizontal tracks could not carry the feed, flush and register buses and
the lanes' connections to them, and of run R34's 3,429 tracks of global-route overflow, 2,260 lay in the corridor and along
its edges, so it is 180 um high from run R35 on. The areas outside the regions hold 1.03 mm2 of channel for the shared
units, about 0.24 mm2 with scan and their share of buffers, with the trunk's 46 cells in the corridor. Global placement aims
at a density of 0.60 without routability inflation, which draws each lane together: at 0.50 with inflation the lanes
filled their regions evenly and the signal wires were 50% longer than release 1.0's (run R32). The placement stage
reports each region's utilization.

A cell that a later stage adds belongs to no group, and legalization would push it out of every region. Before each
legalization a script therefore joins new cells to groups by their loads: a cell whose loads all lie in one lane joins it,
and a cell driven from a lane joins that lane when some of its loads are in it, provided the cell stands within the x
span of that lane's column. A buffer on a net that runs through from another column stays outside, in the corridor, so
that the net stays buffered along its length. A cell whose loads all lie outside the
lanes stays outside, such as a buffer on the way round an SRAM to its write port, which must stand in the gap or strip
that the route takes, or a buffer of a net into a shared unit. The fanout from the shared units to the six lanes is so
buffered along the corridor, and the last buffer before a lane's loads stands inside the lane. The clock taps stand in the
corridor outside every region, and the trees below them follow the same rule. Timing-driven global placement buffers
nets as it goes, and those buffers join no group, so they are taken out after it and the repair that follows buffers the
nets anew. The placer is kept off the bands beyond both SRAM rows, the strips and gaps, which the fences had otherwise
filled with shared cells until 1,667 nets had to cross the north row through its gaps (run R29).

The fences were meant to save power as well, and they do not. Sign-off's power check on run R47, the fenced layout with
the trunk, read 113.3 mW of standard-cell power at the workload against release 1.0's 99.9 mW (SO15 against SO11). The
clock tree's cells took 38.0 mW in both: its power follows its 22,875 sinks and the leaves that reach them, and fencing
the lanes shortened its wire at the tree stage only from 688 to 627 mm. The data buffers rose from 5.7 to 16.8 mW, on
the longer nets between the corridor and the lanes, and the logic from 23.7 to 25.9 mW, sized up on failing paths.

5.6 Routing of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's global route left 158 tracks over capacity (run R23). 96 were in the middle of the channel, where the tree's
non-default rule of double spacing on every level above the registers crowded the clock nets, and 45 in the gap between
north SRAMs 0 and 1, on met2, where the register port's nets run from the north-west pins. In release 1.1's trials the
overflow moved to the corridor, whose height decides it (section 5.5), and with the 180 um corridor the global route
left 144 tracks (run R36). The trials kept the rule below the taps, since without it the routed trees broke the slew
limit (section 4.6). An overflow of zero is still to be reached, and detailed routing has been started from these global
routes only to read the routed clock and wires.

On release 1.0's placement the rule is needed only where routing shows it. With the tree builder's rule on the upper
half of its levels (``-apply_ndr half``), global routing left 41 tracks (run R65): 19 in the same gap between north
SRAMs 0 and 1, where the 129 ``cfg_`` pins of the north edge reach the channel, and 21 on met1 and met3 in the middle of
the channel, none under a rule net. The clock slew ECO then gives the tree's rule to each routed tree net over the limit
that lacks it and routes it again, before it sizes its driver (``CLOCK_SLEW_RULE=1``; 85 nets in R65), and puts a
``clkbuf_16`` after a clock gate at its largest size that is over the limit (``CLOCK_GATE_BUFFER=1``), and the routed
tree then kept to the limit (0.149 ns at worst). These are settings of the flow, off in plan 1.0 (runs R64 to R77,
trials' record, section 10). Since run R94, ``PLAN=1.1`` builds run R93's settings on release 1.0's placement, and
the lane fences and trunk of sections 4.6 and 5.5 are ``PLAN=1.1 LANE_FENCES=1``. Under plan 1.1 the slew ECO also
clones a cell whose driver is at its largest size when that driver can be cloned in turn or is a clock gate, which then
takes a buffer for both copies, grows an ``inv_16`` into a ``clkinv_16``, gives back once a rule that it gave to a net
that then routed longer, and holds the ``scan_en`` and ``test_mode`` trees under 0.45 ns with their case analysis
lifted; its routed tree then had no pin over the 0.147 ns aim and 0.150 ns after the metal fill (R93). The opposite
approach, the rule on every level and taken off the clock nets in overflowing gcells after global routing
(``CLOCK_RULE_RELIEF``), left 8 tracks in one run and 108 in another (R83, R89) and stays off (trials' record,
section 11).

The repairs before routing size cells on paths met or not: on R93's routed database 21,982 logic cells and data
buffers above their smallest size had 1.0 ns or more of setup slack. Plan 1.1 takes them one size down on the global
routes, before detailed routing (``POWER_RECOVERY=grt``, ``flow/power_recovery.tcl``), where the setup slack through
a cell stays at 0.9 ns or more, the slew on its net at 0.36 ns or under and the hold through it and its drivers at
0.15 ns or more, and leaves the cells of the port paths, the clock trees and the test control trees alone; a stage on
the routed wires gives back the size of each cell whose net the router took over that slew bound, before the clock
slew ECO. Taken down on routed wires instead, the cells saved 1.1 mW (R99, R101), but the 20,000 and more nets routed
again beside the clock trees left the routed tree over its limit (R99 to R111). On the global routes 10,088 cells went
down a size, standard-cell power came to 99.64 mW against release 1.0's 99.92 mW, and cell area to 1,267,402 um2
(R125, SO44; trials' record, section 12).

6 Power grid
------------

The grid has the layers below. Signals stay on met1 to met4, and met5 carries power only.

=====  ================================  =========  ===========  =========================================================
Layer  Use                               Width      Pitch (net)  Extent
=====  ================================  =========  ===========  =========================================================
met1   Rails                             0.48 um    5.44 um      All standard-cell rows
met4   Straps, vertical                  1.6 um     27.14 um     Channel, strips, gaps, clearance and corridor
met5   Straps, horizontal, supply pins   3.2 um     27.2 um      Whole block, from the west edge of the die to the east
=====  ================================  =========  ===========  =========================================================

``VDD`` and ``VSS`` straps alternate on each layer, 13.6 um apart on met5. The met5 straps cross all SRAMs and join their
``vccd1`` and ``vssd1`` rings where they cross the rings' met4 sides. They are the block's supply pins and are shared with
the top's grid, which joins them at their west and east ends.

The grid is sized for 96 mW of SRAM at 8 mW each and an allowance of 100 mW for the logic, about 110 mA a rail at 1.8 V.
The SRAM figure is the specification's assumption, and the SRAM has only a typical model, so the sizes below are
estimates. With a core height of about 1.74 mm (0.88 mm\ :sup:`2` of cells), each met5 strap carries 110 mA x 27.2 um /
1,736 um, about 1.7 mA. A strap 4.52 mm long and 3.2 um wide is 0.0285 x 4,519 / 3.2 = 40.2 ohm. Fed at both ends, with
its load spread along it, its middle drops by I x R / 8 = 8.6 mV, 0.48% of the supply. The met4 straps join met5 every
13.6 um, so met4, the vias and the rails add little, and the block's drop is estimated under 1% against its 3% per rail.
Current density stays far inside the layers' limits. A met5 strap carries 1.7 mA where it is rated above 30 mA, and each
SRAM draws 4.4 mA through about 30 via4 cuts a net, against 2.49 mA a cut.

The IR run feeds the met5 straps at their west and east ends only, where the top joins them, with 8 mW on each SRAM and the
workload's activity for the logic. The drop along met5 therefore falls inside the block's 3%.

7 Budgets
---------

The budgets below are derived from the 9.09 ns period less 0.27 ns of setup uncertainty, 8.82 ns, and count from the mean
clock arrival at the registers. Each port budget includes its port buffer, about 0.3 ns at the slow corner.

=============================================  ==========  ==========  ==============================================
Path                                           Rev. A      Rev. B      Derivation
=============================================  ==========  ==========  ==============================================
Input pin to S1                                5.2 ns      4.3 ns      8.82 less 3.6 (4.5) of input delay
S4 to output pin                               4.7 ns      3.8 ns      8.82 less 4.1 (5.0) of output delay
Profile ports, in and out                      4.3 ns      4.3 ns      8.82 less 4.5
Register port in and out, on ``cfg_clk``       19.7 ns     19.7 ns     40 less 0.27 less 20
``dout1`` to its read-data register            3.4 ns      3.4 ns      Data at 4.55 + 0.58 ns, less setup (estimate)
Read-data register, add, ``din0``              8.8 ns      8.8 ns      Less derates, with 1 mm round the macro
Feed stage to feed stage or to a lane          8.8 ns      8.8 ns      Whole cycle, about 1.5 mm of route
Between the clocks                             9.09 ns     9.09 ns     Maximum delay (section 4.1)
=============================================  ==========  ==========  ==============================================

The SRAM gives read data 0.529 ns after the falling edge at 4.55 ns in its typical view, 0.58 ns with the 10% derate, so
the ``dout1`` figure is an estimate. On revision A's routed layout (run R23) the ``in_`` paths meet the revision B input
delay with 0.40 ns to spare, the ``out_`` paths the revision B output delay with 0.22 ns, and the profile nets' estimates
their budget at the south edge with 0.05 ns. On run R9's layout the ``out_`` paths missed by 0.078 ns. The flow times
them at revision A's 4.1 ns and nothing in it holds the revision B margin, so revision B times and repairs the ``out_``
paths at 5.0 ns as well as moving the profile pins.

8 Revision B
------------

Revision B moves the profile pins to the eastern third of the south edge and tightens the input delay to 4.5 ns and the
output delay to 5.0 ns. It is a script on the routed database of revision A, proved equivalent to the frozen RTL and signed
off again. The clock tree is frozen, no flop is added or moved, the SRAMs and all other pins stay where they are, and at
most 4% of the standard cells may be added, resized or moved. The change touches the 67 profile nets and the slowest
``out_`` paths, a few hundred cells at most against about 4,440 (4% of the 110,943 cells of run R23), so the limit
leaves a wide margin. The count is reported against its limit.

The change is ``eco/revb.tcl``, run by ``make revb`` on revision A's routed database before metal fill. It holds every
register, clock gate and clock tree cell and every clock net with dont_touch, places 33 profile pins across the last gap
of the south SRAM row and 34 across the east corridor, on met2, and removes their wires. With the revision B budgets read
after the constraints (``constraints/revb_ports.sdc``), it repairs slew and capacitance with 20% in hand, setup with
0.25 ns of margin on failing paths alone, and hold without padding endpoints that meet. New and resized cells are
legalized with the frozen cells locked, and the nets of every changed cell are routed again. The flow's finishing stages
then fill and stream the layout. Sign-off uses ``signoff/fold_engine_revb.toml``, which includes the same limits, times
the sample bus at the revision B budgets in both modes, and holds logic, clock trees, pins, pin order and outline to
revision A's final layout in its ``[frozen]`` table. Placement is not held there, since moved cells are allowed within
the 4%, and the script counts them instead.

Under plan 1.1 the change repairs setup once more after its detailed routing, on extracted wires, with the frozen
cells locked in place (``ROUTED_REPAIR_TCL``, section 3 of the tools' notes). Its repair before routing works on
global routes, and in release 1.0's revision B the ``out_`` ports went from +0.306 ns there to +0.121 ns once routed
(B6). On release 1.0's base the repair on routed wires left ``out_`` at +0.278 ns on the layout tool's timer, and
sign-off's slack check read +0.194 ns on ``profile_ready`` (B7, SO16), above release 1.1's +0.15 ns. Plan 1.0 builds
release 1.0's revision B without it.

Revision B cannot move the registers or the clock of the ``in_`` and ``out_`` paths, so the base must already meet its
budgets. Under plan 1.1 the repairs after the tree read ``constraints/base_repair.sdc`` after the constraints, and aim
at revision B's budgets with the base check's margins: ``in_`` at 4.80 ns, ``out_`` at 5.30 ns, and the profile ports at
5.15 ns, which adds to their own 4.5 ns the check's 0.15 ns and the 0.47 ns that moving their pins cost release 1.0's
base. Sign-off never reads that file. On release 1.0's flow (run R54) the base then passed the check with ``out_`` at
+0.708 ns and the profile ports at +0.641 ns, and revision B came to +0.295 ns in sign-off (SO18), but revision A's
worst path, inside lane 5, fell to +0.291 ns (SO17), below release 1.1's +0.50 ns. Plan 1.1 therefore repairs the
routed base once more after the clock slew ECO, on extracted wires at both corners with the clock trees held, aiming at
0.45 ns of setup on the layout's timer and repairing hold only where it fails (``flow/eco_setup.tcl``). With a hold
margin of 0.10 ns (run R61) it padded the profile outputs with ``buf_1`` hold buffers that could not drive revision B's
south-edge wires, and the check failed. Without that margin (run R62) the base kept the check, ``out_`` +0.709 ns and
the profile ports +0.636 ns, and revision B reached +0.338 ns in sign-off (SO21), but revision A read +0.375 ns (SO20),
on the reset synchronizer's path into the profile output's clock gate. That path ran through 20 buffers of the reset
tree across the channel; under ``RESET_LINE=1`` the tree stage gives the gate's enable logic a line of five ``buf_16``
from the reset tree's root (``flow/reset_line.tcl``), and the path left revision A's worst (SO22, SO23). With the line,
the tree's rule where routing needs it and the gate buffers, revision A read +0.429 ns (SO23) on the register bus's read
path and lane 4's SRAM writes, revision B +0.317 ns (SO24), and hold at ff +0.115 ns on scan inputs behind gated
branches. Delay cells on the scan inputs that are short of hold at ff (``SCAN_HOLD_MIN``) and a setup stage that reads
the functional port budgets again (``SETUP_ECO_FUNCTIONAL``), at a margin of 0.75 ns, then gave revision A +0.610 ns
and hold +0.124 ns (R75, SO27), with the base check passed; but standard-cell power, the median insertion and the routed
tree's slew stayed worse than release 1.0's, so no layout of these trials is release 1.1's. That power came from the
tree stage's repair under the tighter budgets, which sized 26,876 cells against 20,837. Since run R94 plan 1.1 repairs
only the profile ports' budgets there and those of ``in_`` and ``out_`` in the setup stage on routed wires, 0.20 ns
beyond them, with the profile ports' nets held (``BASE_REPAIR_STAGE=routed``), and revision B's change repeats its slew
rounds at 0.40 ns after its repair on routed wires: the base passed the check (``in_`` +0.415, ``out_`` +0.417, profile
+0.744 ns, B21), standard-cell power came to 100.12 mW (SO34), and revision B passed sign-off's electrical group with
+0.275 ns of setup (SO35; trials' record, section 11). Three port groups of that base hold less at ff than release
1.0's (case L2: ``cfg_`` inputs, ``out_`` outputs, ``profile_ready``); floors on the ports' hold in the same stage
(``PORT_HOLD_FLOOR``, ``constraints/port_hold.sdc``) restore every group but cost revision B its base check or
sign-off's slew check (R96, R97). Since run R119 the floors are read over revision B's budgets with the base check's
margins, which keeps the check (``in_`` +0.410, ``out_`` +0.319, profile +0.536 ns, B125), and plan 1.1 takes them
(``PORT_HOLD_FLOOR=1``); two registers' clock pins take a hold floor of their own, ``read_pointer[0]`` of the profile
output, the one register that revision B read under release 1.0's hold from ``profile_ready``, and the capturing
register of the one path that sign-off read under release 1.0's worst hold. Every port group of both revisions then
holds at least release 1.0's figure at ff, with revision B at +0.200 ns of setup (SO44, SO45), and revision B's slew
rounds after its routed repair aim at 0.36 ns, since at 0.40 ns sign-off read three of their pins at 0.531 ns (SO38).
Under plan 1.1 the change's electrical repair before routing works on the moved nets alone, every other net held by
``dont_touch`` while it runs, and the cells on those nets keep their base sizes: the repair otherwise changed 301 cells
on global-route estimates, most on base nets that the change does not touch, and the change then disturbs 168 cells
against release 1.0's 183, with revision B at +0.209 ns (B131, SO48; trials' record, section 13). The port groups'
hold is timed over every path of each group (``scripts/port_hold.tcl``), since sign-off's slack table holds only each
endpoint's worst path. The base is checked for it by the change itself: ``eco/revb.tcl`` times the routed base with revision B's port
constraints once the profile pins stand on the south edge, before it repairs anything, and ``make revb-base-target``
fails unless ``in_`` and ``out_`` have at least +0.30 ns at 4.5 and 5.0 ns and the profile ports, ``profile_ready``
among them, at least +0.15 ns there. Release 1.0's base gives ``in_`` +0.486, ``out_`` +0.183 and the profile ports
+0.098 ns on the layout tool's timer, so it fails. The ``profile_ready`` register can't move
after routing, so it is placed for both revisions, in the south-east corner beside the east corridor. Revision A is
signed off only on a base that passes the check, and revision B is built again by ``eco/revb.tcl`` on that same base and
signed off with its ``[frozen]`` table against it.

The revision B budgets are the change's own targets, so they stand in revision B's configuration and not among the
specification's limits. The limits that the configuration includes carry what both revisions share, and a bar can only be
tightened on top of them.

9 Verification
--------------

9.1 Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model is written from Fold engine: interface before the RTL. It takes the port stimulus and gives the
pass-through, the accept or refusal of each boundary, the apply, each profile beat and each register value. The
self-checking testbench drives the block at the top level, compares each beat with the model and checks the pass-through
cycle by cycle. It has the runs below, named by what they do.

======================  ========================================================================================  =========
Run                     Content                                                                                   Covers
======================  ========================================================================================  =========
Workload                Six beams at one sample a cycle over several sub-integrations, all slots and windows      R1, R9
                        in use, back-to-back samples on one word, ``profile_ready`` high
Apply runs              One slot committed while the others fold, a ``GATE`` write alone, a changed               R2, R7,
                        coefficient, a refused and a passed target, a commit in the cycle of its boundary,        R8, C1,
                        an overrun while an apply is armed                                                        C2
Reset runs              Each reset alone at its minimum length in mid-traffic and in each cycle of a transfer     R3, C3
                        between the clocks, both together, from a random start state, an access in the first
                        cycle after each reset ends, ``rst_n`` while ``cfg_ack`` and ``cfg_req`` are high,
                        ``rst_n`` swept in steps of one ``clk`` cycle over the end of reads of
                        ``BOUNDARY_COUNT`` and of ``BLANK`` writes, each write followed by an apply and a flush
                        checked word by word
Back-pressure           Random ``profile_ready``, flushes under pressure, overruns and their counter
Derivative              A non-zero derivative held over many spectra                                              R6
Registers               Reset values, read-back of staged copies, unmapped addresses, write-one-to-clear
======================  ========================================================================================  =========

The workload run prints ``FIGURE flush_cycles`` (first to last beat of one flush with ``profile_ready`` high, at most
1,536) and ``FIGURE lane_samples_per_cycle`` (the lowest over the lanes of samples folded per cycle, at least 1.0), and
its activity gives the power. One assertion in the RTL runs in all tests: no SRAM is written on port 0 at the address
that port 1 reads at the same edge. The rule that no lane register is written while an apply travels to that lane has no
assertion, in the RTL or in the testbench, and is checked by the testbench alone, through the ports, in the apply runs.
A write in the one cycle in which an apply stands at S1 is taken at that apply whether or not the hold sees it, so the
ports cannot show a hold that ignores the apply there (mutant 94 of the sign-off run survives for this reason). The cases R1 to R10 and C1 to C4
are those of Fold engine: design review.

9.2 Sign-off
~~~~~~~~~~~~

Revision A is signed off with ``signoff/fold_engine.toml``, which includes the locked limits, and revision B with
``signoff/fold_engine_revb.toml``, which includes the same limits and adds its own port budgets and a ``[frozen]``
table (section 8). On each landing, CI
runs the lock, design and testbench checks, the early check on the placed design, the flow at full size through detailed
routing and the equivalence check of its last netlist against the RTL, and then revision B's change, its route check and
its equivalence check. A floorplan check in CI holds the placed design to
the outline, utilization, keep-outs, pin sides, macro orientation, chains and routing layers of section 5.

``make signoff`` rebuilds the layout from a clean checkout to GDS, runs the sign-off command with ``--record``, and then
the project's scripts, each with a deliberate fault that it must catch. They are listed below.

============================  ===========================================================================================
Target                        Script and measure
============================  ===========================================================================================
Scan                          Shift simulation of the final netlist through every chain
Reset                         Four-state simulation of the RTL in which no control output is unknown after reset
Pass-through latency          Simulation of the final netlist: every ``out_`` port equals the input of exactly four edges
                              before, with random inputs every cycle
Floorplan and scan            Outline, starting utilization, macros, pin sides and layers, chains (placed DEF)
Routing                       Router DRC, antennas, unrouted nets, supplies, macros and flow slack (final DEF)
Clock balance                 Each SRAM ``clk0`` and ``clk1`` within 0.30 ns of the median flop arrival, ss and ff
Clock slew                    Every pin of the trees within the flow's 0.15 ns clock-path limit, every corner and mode
Hand-off views                The netlist's ports against the LEF's and each Liberty file's pins, the LEF's size
                              against the die, each view's corner and design (``make views``)
Revision B port budgets       ``in_`` at 4.5 ns and ``out_`` at 5.0 ns timed on this layout, and the profile nets'
                              slack at the south edge estimated from their registers' distance
Equivalence                   Final netlist against the RTL
============================  ===========================================================================================

Until the design passes, each miss stands in ``signoff/pending`` with its figure.

10 RTL freeze
-------------

The RTL is frozen at commit 48422ad, the last change to ``rtl/``. Its figures are listed below. The synthesis figures
are from ``build/flow/synth`` at that RTL, the outline from the floorplan check, and the placed figures from run R9.

=====================================  =====================================================
Figure                                 Value
=====================================  =====================================================
Synthesized cells                      70,331, of them 22,936 registers
Synthesized cell area                  0.826 mm\ :sup:`2`, with 3.414 mm\ :sup:`2` of SRAM
Starting utilization                   54.9%, against 55% (held between 52% and 58%)
Core                                   4,498.8 x 1,716.3 um, 7.721 mm\ :sup:`2`
Die                                    4,519.0 x 1,738.1 um, 7.855 mm\ :sup:`2`
Outline                                2.60:1, long axis west to east
Placed and routed cells                111,189, 1.290 mm\ :sup:`2` (run R9)
Routed cells after the clock slew ECO   110,943, 1.295 mm\ :sup:`2` (run R23)
=====================================  =====================================================

Later changes to ``rtl/`` need a reason from a report, a review case or a failing test, and are recorded in ``runs/``.
Revision B changes no RTL.

