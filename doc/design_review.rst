Fold engine: design review
==========================

1 Review of the plan
--------------------

The plan of the fold engine was reviewed before design work, against its requirements alone. The review worked concrete
cases through the plan step by step: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself. It recomputed the budgets and kept only faults
that a failing case shows. The plan was then changed where a fix is listed, and no requirement was eased.

Severity is high where the block would give wrong results or fail its layout in normal use, and medium where the fault
shows only in a special case or at sign-off. Sections named in the tables are those of Fold engine: plan and Fold engine:
interface. The cases of the review are listed below.

====  ==========================================  ========  ====================================  ============================
Case  Failing case                                Severity  Fix, or reason for none               Covered by
====  ==========================================  ========  ====================================  ============================
R1    A flush beat read word *w* on port 1 and    High      The zero write follows one cycle      An assertion in the SRAM
      wrote zero to *w* on port 0 at the same               after its read, from the registered   wrapper, in every run, and
      rising edge. The macro leaves that read               read address (plan 3.4)               the workload run's
      and write undefined, so all 1,536 beats                                                     word-by-word profile check
      would be undefined in silicon while the
      simulation model still passes
R2    Slot 0 has folded for a million spectra     High      A written flag for each staged        Apply run that commits one
      when the host stages slot 1 alone and                 field, and the apply copies flagged   slot of one lane while the
      commits. The apply copied every staged                fields only (interface 6.1)           others fold, checked against
      value, so slot 0 jumped back to its old                                                     the model
      staged phase, 18 bins off, in every lane
R3    ``cfg_rst_n`` pulses for two cycles during  High      The ``clk`` side acknowledges an      Reset runs: each reset alone
      a read of lane 5, and the host writes                 access only if its request is still   at its minimum length in
      ``COMMIT`` in the first cycle after                   high when it is done, and the         every cycle of a transfer,
      release. The ``clk`` side still sees the              ``cfg_clk`` side starts an access     both together, from a random
      request high, finishes the old read and               only while the returned acknowledge   start, and an access in the
      acknowledges it, so the commit is                     is low. Each reset lasts at least 4   first cycle after each reset
      acknowledged and never done. A short                  cycles of ``cfg_clk`` and 16 of
      ``rst_n`` in that phase returns stale read            ``clk``, and the longest access ends
      data                                                  before a new request can arrive
                                                            (interface 3.2 and 7.1, plan 3.5 and
                                                            4.2)
R4    80,000 cells at about 11 um² give 0.88      High      The width comes from the SRAM rows    The floorplan check in CI,
      mm², a 7.81 mm² core and a width of 4.42              and the height from 55% utilization,  and the trial synthesis's
      mm at 2.5:1. Six SRAMs with their gaps,               so the ratio lies between 2.5:1 and   cell area in the run table
      SRAM 0's west side pins and the east                  2.7:1 (plan 5.1)
      corridor need 4.48 to 4.55 mm
R5    S1 took the 202 input pins straight and S4  Medium    One buffer per port at its pin with   Sign-off's electrical check
      drove the outputs directly, but sign-off              the register beside it, about 0.3 ns  and the early check in CI
      requires a buffer at every switching port,            taken from each port budget (plan
      so about 470 ports fail                               5.4 and 7)
R6    With the frequency in steps of 2⁻⁴⁸ turns   Medium    Frequency and derivative carry 72     A test of the reference
      per spectrum (581.8 ns), the derivative's             fractional bits, a step of 6.2e-10    model, and the derivative
      step is 1.05e-2 Hz/s. A 300 Hz binary                 Hz/s, and the top 48 bits of the      run against the model
      pulsar at 20 m/s² (about 2e-5 Hz/s) rounds            frequency add into the phase
      to zero and smears 4.6 bins over 60 s                 (interface 5.3)
R7    The boundary sample that carries the apply  Medium    The lookup for the marked sample      Apply run with a changed
      was looked up in the active table in the              reads the staged coefficient (plan    coefficient, the boundary
      cycle in which the table switches, so it              2.1)                                  sample's bin checked against
      folded with the new phase and dispersion                                                    the model
      term but the old channel coefficient
R8    The host commits, ``profile_ready`` stays   Medium    An armed-apply status bit that the    Apply runs with an overrun
      low so every boundary is refused, and the             host waits on, and a stated outcome   while an apply is armed, and
      apply stays armed. The host starts the                for a commit that meets a boundary.   a commit in the cycle of its
      next set by writing one word of a 48-bit              Numbered target boundaries (C2)       boundary
      phase. When the flush ends, the next                  later closed the case (interface 6.1
      boundary applies half-written values                  and 7.2)
R9    At ``LANES`` = 5 a loop over ``LANES``/2    Medium    ceil(``LANES``/2) pairs, and a pair   Every run at the count that
      pairs never flushes lane 4, and the upper             with one lane sends zero in bits      the trial synthesis sets, if
      half of its beats is undefined. The rule              63:32 (interface 5.7). The            odd. At six lanes, the
      of the nearest 80,000 cells can also drop             lane-count rule stays, because the    workload's flush figure of
      a lane that sign-off could hold                       requirements set it                   1,536 cycles
R10   Sign-off feeds every met5 strap as a block  Medium    The IR run feeds the met5 straps      Sign-off's IR check with its
      pin, so the block's IR run shows under 1%             only at their west and east ends,     power sources at the strap
      and hides the drop along met5, which the              where the top joins them. The straps  ends, and the share in the
      top shares. A 1.6 um strap 4.42 mm long is            are 3.2 um wide at 27.2 um a net      integration notes
      about 79 ohm, and the SRAMs alone put 1.5             (plan 6)
      mA on each of about 35 straps, 15 mV
      (0.8%) before any logic current
====  ==========================================  ========  ====================================  ============================

2 Later cases
-------------

Three more cases were found by reading the plan against the register map before the RTL was written, and a fourth by the
testbench. Each changed the interface, and each was handled like the cases above. They are listed below.

====  ==========================================  ========  ====================================  ============================
Case  Failing case                                Severity  Fix, or reason for none               Covered by
====  ==========================================  ========  ====================================  ============================
C1    Slot 0 runs, and the host writes only its   High      Separate written flags for phase,     A directed check that writes
      ``GATE`` register to move a window, then              frequency, derivative and set-up      only ``GATE`` while a slot
      commits. A slot had one written flag, so              (interface 6.1)                       runs and sees its phase go
      the apply also copied its staged phase and                                                  on without a jump
      frequency, and the slot rewound to the
      values it was first loaded with
C2    The host computes slot 1's phase for the    High      Boundaries are numbered, ``COMMIT``   Directed checks of a refused
      next boundary and commits. That boundary              names its target *T*, and a refused   target and of a passed
      is refused for an overrun, or passes                  or passed target copies nothing and   target
      before the commit is done, and the apply              sets ``APPLY_MISSED`` (interface
      lands at a later boundary with a phase                6.1)
      that is off by the spectra in between
C3    The host writes ``COMMIT`` and sees         Medium    The ``cfg_clk`` side lowers its       A directed check that resets
      ``cfg_ack``, and ``rst_n`` pulses before              internal request when it sees the     the sample domain in that
      it lowers ``cfg_req``. The sample domain              acknowledge, and holds ``cfg_ack``    phase of the handshake
      leaves reset with its synchronizer at 0,              until ``cfg_req`` falls (interface
      takes the request that is still high for a            7.1)
      new one, and commits again on the reset
      state, arming an apply that the host did
      not ask for
C4    A spectrum marker or an apply is two to     Medium    The specification now leaves every    The reset-marker run: resets
      four cycles into the feed when ``rst_n``              active datapath value unknown after   at each distance from a
      falls. Lanes 0 and 1, or 0 to 3, have                 ``rst_n``, and the host applies       marker and an apply, then a
      taken it and the others have not, so the              every field it uses again (interface  full apply, checked word by
      lanes' phases part by one spectrum after              3.2 and 6.3)                          word
      the reset
====  ==========================================  ========  ====================================  ============================

3 Cases after sign-off
----------------------

A review of the signed-off layouts, by reading the scripts, records and sign-off reports, found the first case below,
and the second was found while the release figures were gathered, when revision A's and revision B's SDC views had the
same checksum. Both changed a check and left the layout as it was.

====  ==========================================  ========  ====================================  ============================
Case  Failing case                                Severity  Fix, or reason for none               Covered by
====  ==========================================  ========  ====================================  ============================
C5    The floorplan derived the core height from  Medium    The die and core are fixed in the     The floorplan check in CI
      the synthesized cell area on every build.             flow's settings as frozen. The        (``outline_frozen`` and
      A functional change after release, or new             floorplan reports the starting        ``start_utilization``), and
      synthesis settings, would have moved the              utilization that results, and the     its fault case with a die
      outline that chip integration places, with            check holds it between 52% and 58%    0.96 um wider. Run R23's
      no warning                                            and the die and core to the frozen    final DEF was rebuilt byte
                                                            rectangles (plan 5.1)                 for byte
C6    Revision B's SDC views were written from    High      The SDC views read the revision's     ``check_views.py`` in ``make
      the mode files alone, so they gave the                port constraints after the mode's,    views`` and ``make
      top revision A's 3.6 ns and 4.1 ns on the             and the views check fails unless      signoff``: every ``in_`` and
      sample bus. A top that budgets against                every ``in_`` and ``out_`` port has   ``out_`` port's -max delay at
      them finds no time for the wire between               the revision's -max delay             the revision's budget. The
      engines, where revision B leaves 0.68 ns              (integration notes 9)                 old views of SO9 fail it
====  ==========================================  ========  ====================================  ============================

4 Review of the release 1.1 plan
--------------------------------

The layout plan of release 1.1 (plan, sections 4.6, 5.5, 5.6 and 8) was reviewed twice before its first layout run, each
time by a reviewer that had no part in it, against the requirements, the plan and the records of release 1.0. The first
review gave cases L1 to L5, the second L6 to L13. Every fix below is in the plan. A case whose run is still to come names
the check or report that will cover it.

====  ==========================================  ========  ====================================  ============================
Case  Failing case                                Severity  Fix, or reason for none               Covered by
====  ==========================================  ========  ====================================  ============================
L1    The lanes are fences, and synthesis named   High      Synthesis keeps every module's path   The placement stage's region
      only registers, gates and SRAM wrappers by            in the cell names, so the whole lane  report and legalization with
      lane. About 18,000 cells went into groups             joins its group, and the corridor,    the regions; the lane
      and the other 93,000 had about 0.65 mm2               west end and south-east corner stay   placement report
      outside the regions, so legalization                  outside every region (plan 5.5)
      failed
L2    Every Liberty port arc carries the clock    High      Release 1.1 is new timing views on    The views check, the release
      insertion. At 3.9 ns the top loses about              an unchanged abstract, the            figures by port group, the
      0.98 ns into ``in_`` at ss unless it                  integration notes say what the top    port hold check against
      times again, and ``out_`` hold at ff                  times again, and no port group's      release 1.0, and the
      could fall from +0.363 ns to the +0.10 ns             hold at ff falls below release 1.0's  integration notes
      floor                                                 (plan 4.6 and 8)
L3    A met4 trunk from the pin to the centre     Medium    The trunk runs on met3 and the taps   The route check and
      crosses about 166 met4 straps on their own            stand between two straps (plan 4.6)   sign-off's routing and DRC
      layer
L4    ``clkbuf_16`` reaches 0.14 ns of slew at    Medium    The trunk is built from               The clock insertion and
      about 290 um of met3, 0.32 ns a stage, so             ``clkinv_16`` stages, 2.36 ns to the  clock slew targets of
      4.1 mm from the pin to the far taps takes             taps, and the slew ECO stays until a  ``make signoff``
      about 4.5 ns and the 3.9 ns target fails              run meets 0.14 ns without it (plan
                                                            4.6)
L5    Revision B tightens ``in_`` and ``out_``    Medium    The routed base is timed at           A check of the base at
      by 0.9 ns and can't move their registers              revision B's budgets and pin places   revision B's budgets in
      or clock, while the base is judged at                 before the change (plan 8)            revision A's flow
      revision A's budgets. A base with ``in_``
      at +0.60 ns leaves -0.30 ns under B
L6    With the tap nets alone named, the 671      High      Every gate's output net is named to   The column report of gated
      gated nets get no tree. A ``sdlclkp_4``               the tree builder, and gated and       and ungated arrivals after
      reaches 0.258 ns of slew into 107 fF, and             ungated means are reported per        the tree, and the clock
      the 622 ungated flops would arrive a                  column and held within 0.15 ns (plan  slew check before the ECO
      gate's delay (0.38 to 0.60 ns) early                  4.6)
L7    Lane 0's region at 0.357 mm2 held 0.181     High      The corridor grows to 80 um and the   The placement stage's region
      mm2 (51%) and the west end 0.114 mm2 in               west end shrinks to 180 um, so lane   report and the placer's
      0.223 (51%), both over the placer's 0.45              0 holds 41% and the shared units      final overflow
      density, and no cell crosses a fence                  spread over all outside parts (plan
                                                            5.5)
L8    Joining each added buffer to its driver's   High      Cells join by their loads, and a      The write port's slack and
      group pulls the buffers of the SRAM write             cell whose loads all lie outside the  the electrical check after
      ports, about 660 nets up to 1 mm round the            lanes stays outside (plan 5.5)        repair; the lane placement
      macros, back into the channel, and the                                                      report
      repair never converges
L9    A window of 0.15 ns on each column's mean   High      Bounds per port group at ss: capture  ``make clock-insertion`` by
      leaves ``out_`` about +0.26 ns and ``in_``            of ``in_`` and ``profile_ready`` no   port group after the tree,
      about +0.256 ns at revision B, under the              earlier than -0.16 ns, launch of      the base check at revision
      +0.30 ns floor, and hold at ff has no                 ``out_`` and profile outputs no       B's budgets, and the port
      margin over release 1.0                               later than +0.11 ns; taps 0 and 5     hold check
                                                            trimmed where missed (plan 4.6)
L10   Without double spacing below the taps,      Medium    The layout's clock limit is 0.14 ns   The clock slew before the
      release 1.0 had 123 pins over 0.15 ns                 and the ECO aims 3 ps under it. The   ECO in the first routed run,
      (R9), the ECO can't grow ``sdlclkp_4``,               rule stays on the trunk, and the      ``make clock-slew-target``
      and the layout still held 0.15 ns against             first run decides whether it returns  and ``make
      the new 0.14 ns target                                on the gated trees' upper nets (plan  grt-overflow-target``
                                                            4.6)
L11   The base was to be repaired at revision     Medium    The check runs inside revision A's    The base check at revision
      B's pin places, which exist only after                flow, on a copy, and revision A is    B's budgets
      the change, and a repair after routing                signed off only on a base that
      would change revision A after its flow                passes it; ``profile_ready``'s
                                                            register is placed for both
                                                            revisions (plan 8)
L12   Three unwired small stages matched the      Medium    The own-column branch runs 371 um     The trunk's tap balance at
      long branches at ss only. Small cells on              out and back along the corridor       ss on placement, and the
      pin load and large cells on wire scale                with the same ``clkinv_16`` stages    routed taps at ss and ff
      apart between corners                                 (plan 4.6)
L13   The SRAM clock pins were aimed at the       Low       Each SRAM is aimed at its column's    ``make check-clock-tree``
      mean of all registers, up to 0.15 ns from             mean (plan 4.6)
      their own column's, which comes off the
      read path and adds to hold at ``din0``
====  ==========================================  ========  ====================================  ============================

The release 1.1 trials (runs R25 to R38) have exercised some of these cases so far. The fences legalized with every lane
in its column (L1, L7), once the added cells joined their lane only within its column's x span (L8, from run R32). With
the gated nets named, the registers' arrivals spread over 3.2 ns, and with the whole clock given to the tree builder over
0.54 ns (L6). The taps agreed within 3 ps at ss on placed wires (L12), and without the rule below the taps the routed trees
broke the slew limit (L10, run R35). No trial has yet closed timing after routing, so L2, L3, L9 and L13 still wait for a
routed base that can be signed off. The base check of L5 and L11 is ``make revb-base-target`` in ``make signoff
REVISION=b``, with a fault, and it fails on release 1.0's base (``out_`` +0.183 ns, profile ports +0.098 ns). For L5,
run B7 put revision B's change with a repair on routed wires on release 1.0's base: sign-off's slack check read +0.194 ns
at ``profile_ready`` (SO16), against release 1.0's +0.118 ns, with the base itself unchanged, so the base check still
fails there. With the base repaired for revision B's budgets (``constraints/base_repair.sdc``, on under plan 1.1), release
1.0's flow passed the base check (run R54: ``out_`` +0.708 ns, profile ports +0.641 ns), but revision A's setup fell to
+0.291 ns in sign-off (SO17). With a setup repair on the routed base as well (R62), the base kept the check and
revision B reached +0.338 ns (SO21), but revision A read +0.375 ns (SO20), so L5 and L11 stay open until a base passes
both. Plan 1.1's base since run R126 (R125's settings) passes the check (``in_`` +0.410, ``out_`` +0.319, profile
ports +0.536 ns, B125) with revision A at +0.649 ns and hold +0.1237 ns (SO44) and revision B at +0.200 ns with its
electrical group passed (SO45), all in partial sign-off runs; L2's check, run by hand on SO44's and SO45's folders,
passes every port group of both revisions, with hold floors at the ports and at two registers read over revision B's
budgets (Release 1.1 layout trials, section 12). With revision B's repair held to the moved nets, revision B reads
+0.209 ns with 168 cells disturbed (B131, SO48). L2's check now times every hold path of each group on the sign-off
run's own data (``scripts/port_hold.tcl``), since the run's slack table holds each endpoint's worst path only and had
no row from ``profile_ready`` on B131; so timed, release 1.0's revision B reads ``profile_ready`` at +0.442 ns, not the
+0.692 ns of its table, and R125 and B131 keep every group above release 1.0's (section 13). Since commit c6b2116 that
base is the default plan. Its first release run (commit 1de39ef: SO49 to SO52) passed the checks of L2, L5 and L11 in
both revisions, but failed on revision B's worst-path report, since mended, so release 1.1 is not made and the three
cases stay open until it is. Runs R43 and R47 reached GDS with the
lanes fenced but missed setup by 3.3 ns, so no case that needs a signed-off base is closed.

5 Cases after release 1.0
-------------------------

The two cases below were found on main after release 1.0. The first is a fault of the RTL, the second of a layout
check, and both changed the layout (records in ``runs/``, ``port_reset_layout.rst``).

====  ==========================================  ========  ====================================  ============================
Case  Failing case                                Severity  Fix, or reason for none               Covered by
====  ==========================================  ========  ====================================  ============================
C7    The host reads ``BOUNDARY_COUNT`` while     High      Each synchronizer of the register     The ``reset_access`` test,
      folding, and ``rst_n`` falls after the                port's crossing is also cleared by    which sweeps ``rst_n`` over
      sample domain has acknowledged but before             the other domain's reset, through a   the end of reads and
      ``cfg_ack`` rises. The acknowledge                    reset synchronizer on its own clock.  ``BLANK`` writes, and the
      synchronizer on ``cfg_clk`` keeps its 1,              The port side keeps its request, so   driver's check that no
      so ``cfg_ack`` rises while ``rst_n`` is               the access is done again on the       ``cfg_ack`` rises while
      low with the count from before the reset,             reset state after the release         ``rst_n`` is low or before
      and a staging write answered so is lost               (interface 3.2, plan 4.2)             the domain leaves reset
C8    The clock slew check read ss on the         Medium    Each corner is extracted with its     ``make check-clock-slew``
      platform's typical rules, and the slew                own rules in the checks and in the    at every corner and mode,
      ECO aimed on them. On the kit's maximum               changes on the routed database. The   listed in
      rules, which sign-off and the views use               tree misses the limit at 7 pins       ``signoff/pending`` while it
      at ss, the layout's tree read 0.165 ns                (0.168 ns) after seven trials         misses
      against the flow's 0.15 ns limit
====  ==========================================  ========  ====================================  ============================
