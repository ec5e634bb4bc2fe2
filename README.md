# ofdm_evm

ofdm_evm is the frequency-domain back end of a handheld vector signal
analyzer. It estimates the channel from OFDM reference symbols, tracks
the common phase from pilots, equalizes and slices two bins per cycle,
and accumulates error power per subcarrier and per symbol together with
constellation histograms. It is hardened as one flat macro in IHP SG13G2
at 120 MHz with eight SRAMs.

![Routed layout of release 1.5 (build of commit 98b3eb9)](runs/layout.png)

**Release 1.5 is tag v1.5**, the commit that records it, with the views of commit a90db92. It gives each SRAM input,
and each cell input that an SRAM output drives, an antenna diode of its
own beside the pin. Release 1.4's GDS broke the kit's antenna rule at
two SRAM inputs once the macros' own wire and gates are counted, which
the sign-off command's check_antennas does not do; `make antenna-gds`
now measures that on the whole GDS, and `make signoff` runs it (run
record "Release 1.5 build and run", section 1). The release build was
made in the project's build folder, with its stages up to the clock tree
from a clean build of commit a47557f, whose inputs to them are
unchanged, and its views are committed at a90db92. `signoff run
signoff/ofdm_evm.toml --release` at commit a90db92 ended SIGNOFF PASS,
with 31 checks passed and none open, and the antenna rules on the GDS
passed with no item. A clean clone of commit dd11960, whose design, flow and
views are the release's, rebuilt every stage with `make signoff
NUM_CORES=12`, which passed as a whole: SIGNOFF PASS, the release's
figures, the committed views rebuilt equal, and every own check passed.
At commit 1052b7b, which adds a margin reading of the antenna rules and
its test cases, `make signoff` in the same clone passed as a whole again
(run record "Release 1.5 build and run", section 7). Release 1.4 is commit cad32f9 (tag
v1.4). The document "ofdm_evm release notes" lists what each release
holds, its sign-off, its listed weaknesses and what is open.

## 1 Targets and results

The table below gives each target of the requirements against the figure
of the release run, which read the release build at commit a90db92.
The own checks are those of the clean clone's `make signoff` at the same
commit, whose databases equal the release build's (run record "Release
1.5 build and run", sections 3 to 6).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns) | +0.119 ns (coef_odd A_DOUT[16] into u_lane1/word[16]), typical +2.234, fast +3.017 | release run, a90db92 |
| Hold, every corner and mode | no negative slack | +0.045 ns (fast, func, u_estimate_rmw1/l10_first into est_odd B_DIN[14]), +0.103 (typical), +0.201 (slow); shift mode +0.055 (fast) | release run, a90db92 |
| Host clock | 60 MHz (16.666 ns) | met, within the setup figures above | release run, a90db92 |
| Scan shift | 25 MHz, eight chains | setup +17.75 ns and hold +0.055 ns in shift mode, with the 100 ps clk/aclk allowance and both resets held; 8 chains of 537 to 538 flops with a pattern through each (tests/scan_shift.sh) | release run, a90db92; `make signoff`, clean clone of a90db92 |
| Reset clear arcs (design review R2-2) | no negative slack to the other domain and the ports | other domain +1.302 ns (clk to aclk) and +1.914 ns (aclk to clk), functional outputs +1.589 ns, all at slow; no clear-arc path reaches m_axis_tdata, whose output budget sign-off meets at +1.291 ns (slow) | `make signoff`, clean clone of a90db92; release run, a90db92 |
| Flow timing against sign-off | within about 25 ps | setup and hold equal to sign-off's to the rounding in all six mode and corner pairs | `make signoff`, clean clone of a90db92 |
| Throughput | 240 Mbins/s | 240.01 Mbins/s (goal passed) | release run, a90db92 |
| Coefficient pass | TREADY low at most 1,100 cycles | 1,050 cycles, checked exactly by the bench | release run, a90db92 |
| Tracker | phasor before the first data bin | met, the first data beat taken at once after a 40-cycle gap | release run, a90db92 (bench) |
| Cells | about 31,000 | 54,937 synthesized and 51,683 logic cells (two lanes, specification section 4.6), within the 1.5x size limit | release run, a90db92 |
| Outline | 1.5:1, 54% at floorplan, die at most 3,408,200 um2 | core 2,233.92 x 1,489.32 um, die 2,254.08 x 1,512.00 um (3,408,169 um2, goal passed), 57.6% utilization at the end | release run, a90db92 |
| Routing | Metal1 to Metal5, no overflow | 0 overflow, 0 router violations, 2,629,594 um of wire with none above Metal5 | release run, a90db92 |
| Electrical limits | Liberty's and the kit's | no miss; worst slew 0.488 of 0.595 ns (coef_even A_DIN[15]), load 54.78 of 64 fF (coef_odd A_DOUT[7]), fanout 8 of 8 (clkbuf_0_aclk_regs) | release run, a90db92 |
| Clock tree | fanout 8, slew at most 150 ps, port registers near the mean | clock slew 81.2 ps, port skew 0.219 ns (clk, slow), clk latency 1.715 ns (slow), every tree net at fanout 8 or less | release run, a90db92 |
| SRAM input hold (DR-8) | met | met at every corner (every hold path at least +0.045 ns at fast) | release run, a90db92 |
| Static IR drop | 3% per rail | 0.077% (VDD 0.88 mV, VSS 0.93 mV), fed at the 580 VDD and 600 VSS points of the chip's TopMetal2 straps | release run, a90db92 |
| Power, workload | no limit | 64.05 mW (25.20 mW in the SRAMs, 8.94 mW clock) | release run, a90db92 |
| Idle power | at most 15% of sustained | 8.96% (standard cells 3.47 of 38.78 mW, typical corner, extracted wires; the clock tree is 1.92 mW of the idle figure) | `make signoff`, clean clone of a90db92 |
| DRC, LVS, antennas | clean | drc passed (main rules), lvs passed, antenna passed; the kit's antenna rules on the whole GDS, SRAM layout included, in strict form: 31 rules, no item, worst ratio 198.0 of 200; the kit's extra rules passed on the same GDS (862 rules, no marker); the density rules fail, as the block has no fill: Metal2 to Metal5 at 10.4 to 20.3% and TopMetal1 and TopMetal2 at 5.8% and 0%, against minimums of 35% and 25% (section 2.3) | release run, a90db92; `make antenna-gds` on the release GDS; extra-rules run at a90db92; margin and density runs on the clean build of dd11960 |
| Equivalence, structure, crossings, rtl | pass | all pass on the final netlist | release run, a90db92 |
| Coverage | 90% lines and branches | 98.4% lines, 98.2% branches | release run, a90db92 |
| Mutants | 85% and 70% | 93.3% and 100%, with two survivors, mutants 11 and 27 (section 2.3) | release run, a90db92 |
| Gate-level simulation | pass | 24 of 24 items | release run, a90db92 |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | built by `make views`; rebuilt check passed against views/; LEF against GDS passed; Liberty against the flat block passed, every port within 20 ps | release run, a90db92; `make signoff`, clean clone of a90db92 |

The clock-power targets of release 1.2 stay met. They were measured as
in release 1.2 (idle-power script and clock arrival report, typical and
slow corners):

| Figure | Release 1.4 | Release 1.5 | Target | Met |
|---|---|---|---|---|
| Clock network, sustained (tree and gates, typical) | 9.08 mW | 9.09 mW | at most 12.2 mW | yes |
| Standard cells, idle | 3.48 mW | 3.47 mW | at most 3.85 mW | yes |
| Idle ratio | 8.98% | 8.96% | at most 15% | yes |
| clk insertion delay at slow, mean | 1.743 ns | 1.715 ns | at most 1.8 ns | yes |
| clk insertion delay at slow, spread | 0.303 ns (1.618 to 1.921) | 0.338 ns (1.597 to 1.935) | at most 0.5 ns | yes |
| Hold buffers, repair messages (tree + global route + ECO + hold round) | 588 + 21 + 22 + 1 | 588 + 25 + 0 + 1 | reported | hold cells in the final database: 649 and 655 |

## 2 Status

### 2.1 Closed

RTL freeze is declared at commit f48caf3, with the outline fixed as the
specification's section 6.4 gives (die 2,254.08 x 1,512.00 um, core
2,233.92 x 1,489.32 um). Release 1.3 changes the RTL at the ports' rules
(commit 156b2ab: the pilot-sum restart, the burst settings, the read hold
after a TLAST, a CLEAR during the pass, and the record count) and
registers m_axis_tvalid (commit 02598d8, with TDATA back on the FIFO in
commit 7e0eae5). The bench has a check for each mended rule that fails
on release 1.2's RTL (run record "Release 1.3 build and run", section 1).
Release 1.4 clears the record FIFO's read pointer synchronously and
leaves its entries without reset (commit 78e5212), so that no clear arc
reaches m_axis_tdata, and the bench's core_reset run checks the records
after core resets with the FIFO part read and holding records (commit
d3608a8; run record "Release 1.4 build and run", section 1).
Release 1.5 gives each SRAM input, and each cell input that an SRAM
output drives, an antenna diode beside the pin (commit 2bc44ad), and
the own check `make antenna-gds` runs the kit's antenna deck on the
whole GDS in strict form (commit 98b3eb9). On release 1.4's layout that
check fails with two nets (worst 228.6 against 200), and on release
1.5's it passes (run record "Release 1.5 build and run", sections 1 and
4).

Every check of the sign-off command passed on the release build, with
nothing pending there, and every own check passed on it. The flow
repairs against sign-off's corners (maximum RC at slow, minimum RC at
fast) from placement on, and every stage from the clock tree on reads
the constraints after the parasitics, as sign-off does. The flow also times the reset clear arcs, which
sign-off leaves untimed, and repairs those that reach the ports and the
other clock domain (specification, section 5.2). The electrical limits
are in the flow's constraints, the tree stage keeps every tree net at
fanout 8 or less and moves registers that the builder hung far from
their leaf buffer or on an inner level, each signal port keeps its
buffer within 100 um of its pin, the ECO buffers any SRAM output loaded
above 90% of its limit and any slow register clock pin, and a second
hold round after the ECO repairs again against the routed wires wherever
hold is below the ECO's 0.04 ns margin. Each SRAM input and each cell
input that an SRAM output drives keeps an antenna diode of its own
beside it through every repair, and the ECO repairs setup again where
its clock-pin buffers leave it below its margin.

### 2.2 Open

Nothing is open: signoff/pending is empty and has been removed. The
flow-timing check times the reset clear arcs (design review R2-2) and
reads every judged group met in both modes at every corner.

### 2.3 Listed weaknesses

- Two mutants survive sign-off's mutant check. Mutant 11 is a redundant
  host_access read request of the estimate memory during a histogram
  read, whose answer is not selected. Mutant 27 holds one bit of the
  tracker's clock request at 1, so its clock gate stays open longer and
  nothing changes at the ports. No test was found that tells either apart
  at the ports, and both stay listed.
- Clear-arc paths into the synchronizer's own clock domain are reported,
  not judged: at slow the worst reads -5.49 ns (release 1.4: -5.43).
  Their registers are cleared by the same edge, and the memories hold no
  defined contents across a core reset (interface datasheet, section
  3.7). The check proves the split for every clear pin.
- The burst's modulation, class 1 range, window and STEP are taken one
  clk cycle after its first beat, so a host write that lands in exactly
  that cycle counts for the current burst.
- A histogram read that meets the start of a clear is answered before the
  raster starts clearing, by the pipeline's structure with no spare
  cycle. The bench checks the outcome, and no assertion checks it.
- Ingress's 61 registers added in release 1.3 run on its ungated clock.
  The idle ratio rose from 8.63% in release 1.2 to 8.98%.
- The flow's constraints and the flow-timing script each build the list
  of data pins without the clear pins (about ten lines each).
- The Liberty headers give each clock's insertion delay as the arrival
  at the register from which the port budgets count (integration
  datasheet, section 3.2). The stream ports read within 8.2 ps of the
  block.
- The idle-power script leaves the SRAM models' real variables and the
  bench's 84-bit vector out of its dumps, since OpenSTA's read_vcd stopped
  on them in the first release 1.2 build (filter of commit 8e11d71).
- The tree builder still balances the gated branches with delay buffers,
  and its free branch switches in idle; gating it needs an RTL change.
  The tree stage's sink moves mend the builder's placement of leaf loads
  after the fact. The ECO buffered one register clock pin
  (u_ingress/ref_valid, 0.207 ns edge at slow) in the release build.
- Each antenna round of the ECO, and the second hold round, reroutes the
  whole block.
- The bench's sink check for a withdrawn or changed record is turned
  off around the core reset with records waiting (core_reset run). The
  reset lowers m_axis_tvalid two to three clk edges after rst_n falls,
  as it may, while the check stays on for four edges after the pin
  falls. The records after that reset are checked.
- In test mode, rst_n clears the record FIFO's write pointer and count
  directly and its read pointer only at a clk edge, so a test-mode reset
  must span a clk edge (integration datasheet, section 4.1). No scan
  test depends on it, and none checks it.
- flow/eco_hold.tcl repeats eco.tcl's steps that legalize the new cells,
  let the pin diodes follow their pins, reroute the touched nets and add
  diodes (about 40 lines).
- The strict antenna check is the project's own script, not part of the
  sign-off command, whose antenna check judges each SRAM pin by its LEF
  values. Its margin reading (`make antenna-gds-margin`, the deck at half
  its limits) puts the worst gate at 198.0 against 200 (99.0%), on a
  Metal4 wire in the logic area, and 27 gates at 180 or more. The flow
  repairs with a ratio margin at global route, and after detailed
  routing only where check_antennas reads a violation, so routed ratios
  can end just under the limit (run record "Release 1.5 build and run",
  section 8). Each reading takes 13 to 19 minutes on three threads.
- The block has no metal fill. The kit's density rules, run on their own
  (signoff/ofdm_evm_density.toml), fail on the global and 800 um window
  minimums of Metal2 to Metal5 and the global minimums of TopMetal1 and
  TopMetal2; Activ, GatPoly and Metal1 pass (run record "Release 1.5
  build and run", section 9). The chip fills the block (integration
  datasheet, section 7.2).
- The synthesis stamp holds the checkout's absolute paths (the flow's
  VERILOG_FILES), so a build folder made from one checkout reruns every
  stage when make runs from a checkout at another path.
- The diode on an SRAM clock pin loads its clock gate (sg13g2_slgcp_1,
  the kit's only size): on coef_odd A_CLK it raised the net from 17.9 to
  25.8 fF and the edge at slow to 0.232 ns, so the ECO buffers that pin.
  Setup at slow is +0.119 ns, against +0.126 ns in release 1.4.
- At the four inner SRAMs the diodes stand in the macro's halo, which
  gives up the band of rows they take; later legalization may put a
  repair cell between them.
- The release build was made in the project's build folder, with its
  stages up to the clock tree from a build of commit a47557f, and the
  release run and own checks ran by their own commands, not as one `make
  signoff`. The clean clones' `make signoff` at dd11960 (every stage
  rebuilt) and 1052b7b cover both; their figures equal those above (run
  record "Release 1.5 build and run", section 7).
- The everyday sign-off configuration leaves out the kit's extra DRC
  rules (signoff/ofdm_evm.toml, [decks]), so the release run does not
  include them. signoff/ofdm_evm_extra_drc.toml runs them on their own:
  on the release 1.5 GDS they passed (862 rules, no marker, 1,803 s with
  three threads, run record "Release 1.5 build and run", section 7), as
  on release 1.4's.
- The Liberty models carry no derates (write_timing_model ignores them),
  and the shortest-path arc of each clocked output is marked in a way
  that OpenSTA reads. Other timers were not tried.

## 3 Using the repository

The test command, which CI runs, is:

    bash .ci/run

It installs its Debian packages, then runs `make ci`: the reference
model's checks, the four-state reset check, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through placement, the
floorplan and scan check, and `signoff run --early` on the placed
database.

The other targets are listed below.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow's stages, each saving its database under build/flow, with `eco` repairing the routed database against extracted parasitics, then a second hold round |
| `make scan-shift`, `idle-power`, `clock-report`, `xcheck` | the project's own checks (scan shift through every chain, idle to sustained power, clock arrival at the registers, four-state reset) |
| `make flow-timing` | the flow's own timing of the final database in each mode and corner, for comparison with sign-off, and the reset clear-arc paths that sign-off leaves untimed |
| `make clock-tree-report` | the clock trees of the final database: cells by role, levels with their routed wire, gated branches, delay buffers and the hold cells between the clocks |
| `make views` | LEF with antenna areas, slow, fast and typical Liberty, netlist, max and min RC SPEF and both mode SDCs under build/flow/views |
| `make check-views` | the LEF against the GDS, and the Liberty models against the flat block in a small harness |
| `make antenna-gds` | the kit's antenna rules on the whole GDS, SRAM layout included, with a diode or driver counted only from the layer that joins it (tests/antenna_gds.sh, 13 to 19 minutes on three threads) |
| `make antenna-gds-margin` | the same deck with its ratio limits halved: each rule's worst ratio against its real limit |
| `make antenna-cases` | both antenna readings on a drawn gate below the limit and one above it (tests/antenna_cases.py, about 15 s) |
| `make layout-image`, `layout-image-diodes` | the README's picture of the block, and runs/layout_pin_diodes.png, the antenna diodes along hist_l1_c0's pin edge, from the final database |
| `make signoff` | the whole level from the checkout to GDS, then the sign-off command and the project's own checks, the antenna cases, rules and margin on the GDS included |
| `make cases` | the test cases, regenerated from the reference model |

The hand-off views are listed below with their sizes from the release
1.5 build (views committed at a90db92). The small text views are also
committed under views/, and sign-off's rebuilt check compares them with
the ones just built.

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| layout | build/flow/6_final.gds | 73,152,582 | no |
| netlist | build/flow/views/ofdm_evm.v | 14,897,337 | no |
| parasitics, maximum RC | build/flow/views/ofdm_evm_max_rc.spef | 58,654,292 | no |
| parasitics, minimum RC | build/flow/views/ofdm_evm_min_rc.spef | 58,684,225 | no |
| abstract | views/ofdm_evm.lef | 68,000 | yes |
| timing, slow, fast and typical | views/ofdm_evm_{slow,fast,typ}.lib | 269,130 to 269,152 each | yes |
| constraints, func and shift | views/ofdm_evm_{func,shift}.sdc | 119,962 and 120,313 | yes |

build/ should be a link to a folder outside the checkout. Every stage
reruns when the content of its inputs changes.

## 4 Tools

The project needs these tools:

- the machine's sign-off command `signoff`, which is the block's sign-off
- OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform
- Yosys with read_slang
- Verilator
- Icarus Verilog
- KLayout
- Python 3 with pytest and NumPy

## 5 Documents

The documents are listed below by title.

| Document | File | Contents |
|---|---|---|
| ofdm_evm design specification | doc/plan.rst | function, number formats, pipeline, clocks, floorplan |
| ofdm_evm interface datasheet | doc/interface.rst | ports, registers, address map and the outcome of every conflict |
| ofdm_evm unit interfaces | doc/units.rst | unit interfaces and pipeline timing |
| ofdm_evm design review | doc/design_review.rst | review findings and the test or run that covers each |
| ofdm_evm integration datasheet | doc/integration.rst | what chip integration must do and may assume |
| ofdm_evm flow runs | runs/runs.rst | table of the flow's runs, with a record of each run that decided something |
| ofdm_evm release notes | doc/release_notes.rst | what releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 hold, their sign-off, listed weaknesses and open items |
