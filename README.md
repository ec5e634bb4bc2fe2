# ofdm_evm

ofdm_evm is the frequency-domain back end of a handheld vector signal
analyzer. It estimates the channel from OFDM reference symbols, tracks
the common phase from pilots, equalizes and slices two bins per cycle,
and accumulates error power per subcarrier and per symbol together with
constellation histograms. It is hardened as one flat macro in IHP SG13G2
at 120 MHz with eight SRAMs.

![Routed layout of release 1.2 (build of commit 6bee666)](runs/layout.png)

**Release 1.2 is commit 0d7c1ac (tag v1.2).** Its build, made from a clean
clone of commit d312a10 by `make signoff` and carried on in the same build
folder by `make signoff` at commit 6bee666 from the stage that changed (a
second hold round after the ECO, section 2.1), is signed off: `signoff run
signoff/ofdm_evm.toml --release` at commit 0d7c1ac ended SIGNOFF PASS,
with 31 checks passed and none open (run record "Release 1.2 build and
run"). Commit 0d7c1ac adds only the views of
that build. Release 1.2 recovers clock-network power in the layout: a new
clock tree (buffers 300 um apart, sg13g2_buf_8 leaves, no dummy loads,
inner clock nets on Metal4 and Metal5, and the registers that the tree
builder hung far from their leaf buffer or on an inner level moved to a
near leaf) draws 9.74 mW sustained instead of 15.30 (36%
less), the idle standard cells 3.37 mW instead of 4.81, and clk
reaches its registers 1.704 ns after the pin at slow instead of
2.177, with a spread of 0.400 ns among them instead of 0.752. Every
target of release 1.2 is met (section 1). Release 1.1 is commit db0de2b
(tag v1.1). The document "ofdm_evm release notes" lists what each
release holds, its sign-off, its listed weaknesses and what is open, and
the run record "Clock-network power and latency" the reading of the
release 1.1 tree and each fix.

## 1 Targets and results

The table below gives each target of the requirements against the figure
of the release run, which read the build of commit 6bee666 at commit
0d7c1ac (RTL e8f4404). The own checks ran on the same build (run record
"Release 1.2 build and run", section 8). The clock-power targets of
release 1.2 follow the table.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns) | +0.063 ns (coef_even A_DOUT[21] into u_lane0/word[21]), typical +2.195, fast +3.049 | release run, 0d7c1ac |
| Hold, every corner and mode | no negative slack | +0.051 ns (fast, func, at est_even B_DIN[11]), +0.080 (typical), +0.103 (slow); shift mode +0.068 (fast) | release run, 0d7c1ac |
| Host clock | 60 MHz (16.666 ns) | met, within the setup figures above | release run, 0d7c1ac |
| Scan shift | 25 MHz, eight chains | setup +4.873 ns and hold +0.068 ns in shift mode, with the 100 ps clk/aclk allowance; 8 chains of 528 to 530 flops with a pattern through each (tests/scan_shift.sh) | release run, 0d7c1ac; `make scan-shift` on the release build |
| Flow timing against sign-off | within about 25 ps | setup and hold equal to sign-off's to the rounding in all six mode and corner pairs | `make flow-timing` on the release build, 6bee666 |
| Throughput | 240 Mbins/s | 240.01 Mbins/s (goal passed) | release run, 0d7c1ac |
| Coefficient pass | TREADY low at most 1,100 cycles | 1,050 cycles, checked exactly by the bench | release run, 0d7c1ac |
| Tracker | phasor before the first data bin | met, the first data beat taken at once after a 40-cycle gap | bench, 4973776 |
| Cells | about 31,000 | 54,765 synthesized and 51,513 logic cells (two lanes, specification section 4.6), within the 1.5x size limit | release run, 0d7c1ac |
| Outline | 1.5:1, 54% at floorplan, die at most 3,408,200 um2 | core 2,233.92 x 1,489.32 um, die 2,254.08 x 1,512.00 um (3,408,169 um2, goal passed), 57.1% utilization at the end | release run, 0d7c1ac |
| release run, 0d7c1acouting | Metal1 to Metal5, no overflow | 0 overflow, 0 router violations, 2,617,645 um of wire with none above Metal5 | release run, 0d7c1ac |
| Electrical limits | Liberty's and the kit's | no miss; worst slew 0.515 of 0.595 ns (coef_odd A_ADDR[7]), load 57.35 of 64 fF (coef_odd A_DOUT[10]), fanout 8 of 8 | release run, 0d7c1ac |
| Clock tree | fanout 8, slew at most 150 ps, port registers near the mean | clock slew 52.9 ps, port skew 0.158 ns (clk, slow), clk latency 1.704 ns (slow), every tree net at fanout 8 or less | release run, 0d7c1ac |
| SRAM input hold (DR-8) | met | met at every corner (+0.051 ns at fast, est_even B_DIN[11]) | release run, 0d7c1ac |
| Static IR drop | 3% per rail | 0.089% (VDD 1.07 mV, VSS 0.95 mV), fed at the 580 VDD and 600 VSS points of the chip's TopMetal2 straps | release run, 0d7c1ac |
| Power, workload | no limit | 64.25 mW (25.20 mW in the SRAMs, 9.59 mW clock) | release run, 0d7c1ac |
| Idle power | at most 15% of sustained | 8.63% (standard cells 3.37 of 39.00 mW, typical corner, extracted wires; the clock tree is 2.13 mW of the idle figure) | `make idle-power` on the release build, 6bee666 |
| DRC, LVS, antennas | clean | drc passed (main rules, density not checked), lvs passed, antenna passed; the kit's extra rules: see section 2.3 | release run, 0d7c1ac |
| Equivalence, structure, crossings, rtl | pass | all pass on the final netlist | release run, 0d7c1ac |
| Coverage | 90% lines and branches | 98.4% lines, 97.8% branches | release run, 0d7c1ac |
| Mutants | 85% and 70% | 96.7% and 100%, with one survivor, mutant 11 (section 2.3) | release run, 0d7c1ac |
| Gate-level simulation | pass | 24 of 24 items | release run, 0d7c1ac |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | built by `make views`; rebuilt check passed against views/; LEF against GDS passed; Liberty against the flat block passed, every port within 20 ps (worst 9.4 ps, s_axis_tuser[10] at slow) | release run, 0d7c1ac; `make check-lef` and `check-liberty` on the release build |

The clock-power targets of release 1.2 were measured with release 1.1's
method on both databases (run record "Clock-network power and latency",
section 6):

| Figure | Release 1.1 | Release 1.2 | Target | Met |
|---|---|---|---|---|
| Clock network, sustained (tree and gates, typical) | 15.30 mW | 9.74 mW (36% less) | at most 12.2 mW | yes |
| Standard cells, idle | 4.81 mW | 3.37 mW (30% less) | at most 3.85 mW | yes |
| Idle ratio | 10.74% | 8.63% | at most 15% | yes |
| clk insertion delay at slow, mean | 2.177 ns | 1.704 ns | at most 1.8 ns | yes |
| clk insertion delay at slow, spread | 0.752 ns | 0.400 ns (1.546 to 1.946) | at most 0.5 ns | yes |
| clk and aclk mean arrival, slow / fast | 2.177 and 0.900 / 0.996 and 0.379 ns | 1.704 and 0.759 / 0.746 and 0.321 ns | reported | not balanced: no hold cell on a path between them in either release |
| Workload power (sign-off) | 70.06 mW | 64.25 mW | reported | |
| Hold buffers, repair messages (tree + global route + ECO, + hold round) | 100 + 87 + 35 | 556 + 17 + 34 + 13 | reported | hold cells in the final database: 1,185 and 648 |

The first build of release 1.2 (commit 6e9ef60) missed the spread at
0.608 ns; the run record "Release 1.2 build and run", section 3, gives
it.

## 2 Status

### 2.1 Closed

RTL freeze is declared at commit f48caf3, with the outline fixed as the
specification's section 6.4 gives (die 2,254.08 x 1,512.00 um, core
2,233.92 x 1,489.32 um). Two changes followed it, each for a report.
Ingress's beat fields changed for a global-route timing report (commit
4973776), and the state registers kept their encoding for sign-off's rtl
check (commit e8f4404). The RTL has not changed since.

Every check of the sign-off command passed on the release build, with
nothing pending, and every own check passed (section 2.3 gives the
idle-power dump filter). The flow repairs against sign-off's corners
(maximum RC at slow, minimum RC at fast) from placement on, and every
stage from the clock tree on reads the constraints after the parasitics,
as sign-off does. The electrical limits are in the flow's constraints,
the tree stage keeps every tree net at fanout 8 or less and moves
registers that the builder hung far from their leaf buffer or on an inner
level, each signal port keeps its buffer within 100 um of its pin, the
ECO buffers any SRAM output loaded above 90% of its limit, and a second
hold round after the ECO (flow/eco_hold.tcl) repairs again against the
routed wires wherever hold is below the ECO's 0.04 ns margin. The run
record "Closure on the second database" follows each class of miss from
the first routed database to release 1.0, the run records "Release 1.1
build and run" and "Release 1.2 build and run" give what changed since,
and the run record "Clock-network power and latency" the clock tree of
release 1.2.

### 2.2 Open

Nothing is open at sign-off or in the project's own checks, and every
clock-power target of release 1.2 is met. The first build of release 1.2
(commit 6e9ef60) missed the spread target (0.608 ns): the tree builder
had hung u_ingress/beat_pilot on a leaf buffer 670 um away, and the ECO
buffered its clock pin. Commit d312a10 moves such registers, and those
on inner levels, to a near leaf of their tree at the tree stage, which
took the spread to 0.400 ns.

### 2.3 Listed weaknesses

- One mutant survives sign-off's mutant check: mutant 11, a redundant
  host_access read request of the estimate memory during a histogram
  read, whose answer is not selected. It is not seen at the ports by the
  bench, no test was found that tells it apart, and it stays listed.
  Mutant 14, which clocks the coefficient pass's clock gate on the
  inverted edge, survived in release 1.1 too; it shortens the pass by one
  cycle (1,049 instead of 1,050), and the bench of commit 4c9b87c, which
  checks the pass's exact length as the specification's section 4.4 now
  gives it, catches it (test backpressure); release 1.2 carries that
  bench.
- The Liberty headers give each clock's insertion delay as the arrival
  at the register from which the port budgets count, the one nearest the
  mean (commit 02c9b32). With the mean, as release 1.1 gave it, the
  check of the first release 1.2 build missed by 45 ps at every host
  port, since aclk's registers fall in two groups (0.68 to 0.71 and 0.85
  to 0.86 ns at slow) with none near the mean. The stream ports now read
  within 9.4 ps of the block (16 to 17 ps in release 1.1, whose cause was
  not found).
- Hold at the fast corner is +0.051 ns at an SRAM input (est_even
  B_DIN[11]), above release 1.1's +0.029 ns. The ECO repairs hold
  against estimates for the nets it adds, and in the release build its
  clock-pin buffer at coef_even A_CLK left that macro's inputs at
  +0.026 ns after routing; the second hold round took them back above
  the margin. Each round reroutes the block once more.
- The idle-power script leaves the SRAM models' real variables and the
  bench's 84-bit vector out of its dumps, since OpenSTA's read_vcd stopped
  on them in the first release 1.2 build (filter of commit 8e11d71).
  Why release 1.1's dumps read without the filter was not found; the
  filter gives release 1.1's figures unchanged.
- The tree builder still balances the gated branches with delay buffers
  (36 on clk), and its free branch (171 registers over 1.4 mm)
  switches in idle; gating it needs an RTL change. The tree stage's
  sink moves (commit d312a10) mend the builder's placement of leaf loads
  after the fact; the builder itself was not changed.
- The global-route estimate read setup 0.21 ns worse than extraction in
  the release 1.2 build (-0.066 against +0.147 ns before the ECO), so
  that stage's repair sized paths that routing then met.
- Each antenna round of the ECO, and the second hold round, reroutes
  the whole block (about 10 to 20 minutes each).
- flow/eco_hold.tcl repeats eco.tcl's steps that legalize the new
  cells, reroute the touched nets and add diodes (about 30 lines). They
  were not moved into a file that both read, since that would change the
  ECO stage's inputs after the release build.
- The release build was not made in one run from a clean clone: the
  clean build of commit d312a10 was carried on from its new hold round at
  commit 6bee666 in the same build folder, and a clean build of commit
  6bee666 was not run (run record "Release 1.2 build and run",
  section 4).
- The everyday sign-off configuration leaves out the kit's extra DRC
  rules (signoff/ofdm_evm.toml, [decks]). signoff/ofdm_evm_extra_drc.toml
  runs them on their own. They passed on release 1.1's GDS (8,595 s); on
  the release 1.2 GDS a run was started after the release run and had not
  ended when this was written.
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
| `make flow-timing` | the flow's own timing of the final database in each mode and corner, for comparison with sign-off |
| `make clock-tree-report` | the clock trees of the final database: cells by role, levels with their routed wire, gated branches, delay buffers and the hold cells between the clocks |
| `make views` | LEF with antenna areas, slow, fast and typical Liberty, netlist, max and min RC SPEF and both mode SDCs under build/flow/views |
| `make check-views` | the LEF against the GDS, and the Liberty models against the flat block in a small harness |
| `make signoff` | the whole level from the checkout to GDS, then the sign-off command and the project's own checks |
| `make cases` | the test cases, regenerated from the reference model |

The hand-off views are listed below with their sizes from the release
1.2 build (commits d312a10 and 6bee666, views committed at 0d7c1ac). The
small text views are also committed under views/, and sign-off's rebuilt
check compares them with the ones just built.

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| layout | build/flow/6_final.gds | 71,935,572 | no |
| netlist | build/flow/views/ofdm_evm.v | 14,550,319 | no |
| parasitics, maximum RC | build/flow/views/ofdm_evm_max_rc.spef | 57,816,750 | no |
| parasitics, minimum RC | build/flow/views/ofdm_evm_min_rc.spef | 57,846,281 | no |
| abstract | views/ofdm_evm.lef | 67,988 | yes |
| timing, slow, fast and typical | views/ofdm_evm_{slow,fast,typ}.lib | 270,126 to 270,161 each | yes |
| constraints, func and shift | views/ofdm_evm_{func,shift}.sdc | 118,524 and 118,793 | yes |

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
| ofdm_evm release notes | doc/release_notes.rst | what releases 1.2, 1.1 and 1.0 hold, their sign-off, listed weaknesses and open items |
