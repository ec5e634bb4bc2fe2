# ofdm_evm

ofdm_evm is the frequency-domain back end of a handheld vector signal
analyzer. It estimates the channel from OFDM reference symbols, tracks
the common phase from pilots, equalizes and slices two bins per cycle,
and accumulates error power per subcarrier and per symbol together with
constellation histograms. It is hardened as one flat macro in IHP SG13G2
at 120 MHz with eight SRAMs.

![Routed layout of release 1.3 (build of commit 1296c0e)](runs/layout.png)

**Release 1.3 is commit 27eba4d (tag v1.3).** Its build, made by `make
views` at commit 1296c0e in the project's build folder (synthesis
carried over from commit 7e0eae5, whose RTL and synthesis inputs are the
same), was read by `signoff run signoff/ofdm_evm.toml --release` at
commit 27eba4d, which ended SIGNOFF PASS, with 31 checks passed and none
open (run record "Release 1.3 build and run"). The design is not signed
off while the own-check miss below stands in signoff/pending. Commit
dc4b5b6 adds the views of that build, commit 2b0e36a the sign-off
configuration's crossing list for the shift mode, and commit 27eba4d
the renewed sign-off record and the pending list. Release 1.3 mends
five RTL defects at the ports (the pilot-sum restart, the burst
settings, host reads behind back-to-back symbols, a CLEAR during the
coefficient pass and the SYMBOLS count), two flow defects, and times
the reset clear arcs that sign-off leaves untimed. One own check misses: the core reset's clear of
the record FIFO reaches m_axis_tdata 2.961 ns after its budget at
slow (section 2.2). Release 1.2 is commit 0d7c1ac (tag v1.2). The
document "ofdm_evm release notes" lists what each release holds, its
sign-off, its listed weaknesses and what is open.

## 1 Targets and results

The table below gives each target of the requirements against the figure
of the release run, which read the build of commit 1296c0e at commit
27eba4d. The own checks ran on the same build (run record "Release 1.3
build and run", section 5).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns) | +0.117 ns (coef_odd A_DOUT[14] into u_lane1/word[14]), typical +2.219, fast +3.045 | release run, 27eba4d |
| Hold, every corner and mode | no negative slack | +0.041 ns (fast, func, u_raster0/l8_word[2] into hist_l0_c0 A_ADDR[2]), +0.084 (typical), +0.177 (slow); shift mode +0.068 (fast) | release run, 27eba4d |
| Host clock | 60 MHz (16.666 ns) | met, within the setup figures above | release run, 27eba4d |
| Scan shift | 25 MHz, eight chains | setup +17.82 ns and hold +0.068 ns in shift mode, with the 100 ps clk/aclk allowance and both resets held; 8 chains of 537 to 538 flops with a pattern through each (tests/scan_shift.sh) | release run, 27eba4d; `make scan-shift` on the release build |
| Reset clear arcs (design review R2-2) | no negative slack to the other domain and the ports | other domain +1.055 ns (clk to aclk) and +1.248 ns (aclk to clk), functional outputs +2.022 ns, all at slow; m_axis_tdata -2.961 ns at slow and -0.010 ns at typical, a listed miss (section 2.2) | `make flow-timing` on the release build |
| Flow timing against sign-off | within about 25 ps | setup and hold equal to sign-off's to the rounding in all six mode and corner pairs | `make flow-timing` on the release build |
| Throughput | 240 Mbins/s | 240.01 Mbins/s (goal passed) | release run, 27eba4d |
| Coefficient pass | TREADY low at most 1,100 cycles | 1,050 cycles, checked exactly by the bench | release run, 27eba4d |
| Tracker | phasor before the first data bin | met, the first data beat taken at once after a 40-cycle gap | release run, 27eba4d (bench) |
| Cells | about 31,000 | 55,094 synthesized and 51,826 logic cells (two lanes, specification section 4.6), within the 1.5x size limit | release run, 27eba4d |
| Outline | 1.5:1, 54% at floorplan, die at most 3,408,200 um2 | core 2,233.92 x 1,489.32 um, die 2,254.08 x 1,512.00 um (3,408,169 um2, goal passed), 57.3% utilization at the end | release run, 27eba4d |
| Routing | Metal1 to Metal5, no overflow | 0 overflow, 0 router violations, 2,635,805 um of wire with none above Metal5 | release run, 27eba4d |
| Electrical limits | Liberty's and the kit's | no miss; worst slew 0.464 of 0.595 ns (est_odd B_DIN[11]), load 57.23 of 64 fF (hist_l0_c1 A_DOUT[9]), fanout 8 of 8 | release run, 27eba4d |
| Clock tree | fanout 8, slew at most 150 ps, port registers near the mean | clock slew 92.4 ps, port skew 0.192 ns (clk, slow), clk latency 1.710 ns (slow), every tree net at fanout 8 or less | release run, 27eba4d |
| SRAM input hold (DR-8) | met | met at every corner (+0.041 ns at fast, hist_l0_c0 A_ADDR[2]) | release run, 27eba4d |
| Static IR drop | 3% per rail | 0.090% (VDD 1.07 mV, VSS 1.08 mV), fed at the 580 VDD and 600 VSS points of the chip's TopMetal2 straps | release run, 27eba4d |
| Power, workload | no limit | 64.48 mW (25.20 mW in the SRAMs, 9.29 mW clock) | release run, 27eba4d |
| Idle power | at most 15% of sustained | 8.93% (standard cells 3.50 of 39.24 mW, typical corner, extracted wires; the clock tree is 1.95 mW of the idle figure) | `make idle-power` on the release build |
| DRC, LVS, antennas | clean | drc passed (main rules, density not checked), lvs passed, antenna passed; the kit's extra rules were not run on this GDS (section 2.3) | release run, 27eba4d |
| Equivalence, structure, crossings, rtl | pass | all pass on the final netlist | release run, 27eba4d |
| Coverage | 90% lines and branches | 98.4% lines, 98.2% branches | release run, 27eba4d |
| Mutants | 85% and 70% | 93.3% and 100%, with two survivors, mutants 11 and 26 (section 2.3) | release run, 27eba4d |
| Gate-level simulation | pass | 24 of 24 items | release run, 27eba4d |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | built by `make views`; rebuilt check passed against views/; LEF against GDS passed; Liberty against the flat block passed, every port within 20 ps (worst 8.2 ps, s_axis_tuser[10] at slow) | release run, 27eba4d; `make check-views` on the release build |

The clock-power targets of release 1.2 stay met. They were measured as
in release 1.2 (idle-power script and clock arrival report, typical and
slow corners):

| Figure | Release 1.2 | Release 1.3 | Target | Met |
|---|---|---|---|---|
| Clock network, sustained (tree and gates, typical) | 9.74 mW | 9.44 mW | at most 12.2 mW | yes |
| Standard cells, idle | 3.37 mW | 3.50 mW | at most 3.85 mW | yes |
| Idle ratio | 8.63% | 8.93% | at most 15% | yes |
| clk insertion delay at slow, mean | 1.704 ns | 1.710 ns | at most 1.8 ns | yes |
| clk insertion delay at slow, spread | 0.400 ns | 0.410 ns (1.535 to 1.945) | at most 0.5 ns | yes |
| Hold buffers, repair messages (tree + global route + ECO + hold round) | 556 + 17 + 34 + 13 | 674 + 20 + 33 + 0 | reported | hold cells in the final database: 648 and 727 |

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

Every check of the sign-off command passed on the release build, with
nothing pending there. The flow repairs against sign-off's corners
(maximum RC at slow, minimum RC at fast) from placement on, and every
stage from the clock tree on reads the constraints after the parasitics,
as sign-off does. The flow also times the reset clear arcs, which
sign-off leaves untimed, and repairs those that reach the ports and the
other clock domain (specification, section 5.2). The electrical limits
are in the flow's constraints, the tree stage keeps every tree net at
fanout 8 or less and moves registers that the builder hung far from
their leaf buffer or on an inner level, each signal port keeps its
buffer within 100 um of its pin, the ECO buffers any SRAM output loaded
above 90% of its limit and any slow register clock pin, and a second
hold round after the ECO repairs again against the routed wires wherever
hold is below the ECO's 0.04 ns margin.

### 2.2 Open

One own check misses, and it stands in signoff/pending. The flow-timing
check times the reset clear arcs (design review R2-2). The core reset's
clear of the record FIFO's read pointer and entries reaches m_axis_tdata
through the FIFO's read multiplexer 2.961 ns after the port's 3.75 ns
budget at slow and 0.010 ns after it at typical (met at fast, +1.589 ns).
The clear reaches the read pointer 4.2 ns after the synchronizer's clock
edge, and the multiplexer then takes 2.5 ns. TDATA is read only while
m_axis_tvalid is high, which the same edge clears through its own
register within its budget (every functional output at least +2.022 ns
at slow). A register for TDATA was tried and put its hold delay cells
beside the east pins, where global routing could not clear the
congestion (run record "Release 1.3 build and run", section 2), so
the flow leaves these paths unrepaired. Every other clear-arc path to
the other domain and the ports is met in both modes at every corner.

### 2.3 Listed weaknesses

- Two mutants survive sign-off's mutant check. Mutant 11 is a redundant
  host_access read request of the estimate memory during a histogram
  read, whose answer is not selected. Mutant 26 holds one bit of the
  tracker's clock request at 1, so its clock gate stays open longer and
  nothing changes at the ports. No test was found that tells either apart
  at the ports, and both stay listed.
- Clear-arc paths into the synchronizer's own clock domain are reported,
  not judged: at slow the worst reads -4.72 ns. Their registers are
  cleared by the same edge, and the memories hold no defined contents
  across a core reset (interface datasheet, section 3.7). The check
  proves the split for every clear pin.
- The burst's modulation, class 1 range, window and STEP are taken one
  clk cycle after its first beat, so a host write that lands in exactly
  that cycle counts for the current burst.
- A histogram read that meets the start of a clear is answered before the
  raster starts clearing, by the pipeline's structure with no spare
  cycle. The bench checks the outcome, and no assertion checks it.
- Ingress's 61 new registers run on its ungated clock. The idle ratio
  rose from 8.63% to 8.93%.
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
  (u_ingress/clear_start, 0.198 ns edge at slow) in the release build.
- Each antenna round of the ECO, and the second hold round, reroutes the
  whole block.
- flow/eco_hold.tcl repeats eco.tcl's steps that legalize the new cells,
  reroute the touched nets and add diodes (about 30 lines).
- The release build was not made from a clean clone. It ran in the
  project's build folder, with synthesis carried over from commit
  7e0eae5 (same RTL and settings), and every later stage ran at commit
  1296c0e. A clean clone of commit 44edf82 was then built by `make
  signoff NUM_CORES=12` from 04:05 UTC in a build folder of its own. Its
  placed, routed and final databases are byte for byte the release
  build's, its views equal the committed ones, and its sign-off run
  ended SIGNOFF PASS (30 passed; lock not applicable, since that clone
  has no lock to compare). Its four-state reset check passed, and its
  other own checks were stopped unfinished, so the own-check figures
  above are those of the release build.
- The everyday sign-off configuration leaves out the kit's extra DRC
  rules (signoff/ofdm_evm.toml, [decks]). signoff/ofdm_evm_extra_drc.toml
  runs them on their own. They passed on release 1.1's GDS (8,595 s). On
  the release 1.2 GDS a run was stopped unfinished, and on the release
  1.3 GDS they were not run.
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
| `make signoff` | the whole level from the checkout to GDS, then the sign-off command and the project's own checks |
| `make cases` | the test cases, regenerated from the reference model |

The hand-off views are listed below with their sizes from the release
1.3 build (commit 1296c0e, views committed at dc4b5b6). The
small text views are also committed under views/, and sign-off's rebuilt
check compares them with the ones just built.

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| layout | build/flow/6_final.gds | 72,357,254 | no |
| netlist | build/flow/views/ofdm_evm.v | 14,620,371 | no |
| parasitics, maximum RC | build/flow/views/ofdm_evm_max_rc.spef | 58,053,645 | no |
| parasitics, minimum RC | build/flow/views/ofdm_evm_min_rc.spef | 58,083,262 | no |
| abstract | views/ofdm_evm.lef | 68,002 | yes |
| timing, slow, fast and typical | views/ofdm_evm_{slow,fast,typ}.lib | 269,100 to 269,136 each | yes |
| constraints, func and shift | views/ofdm_evm_{func,shift}.sdc | 114,670 and 115,021 | yes |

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
| ofdm_evm release notes | doc/release_notes.rst | what releases 1.3, 1.2, 1.1 and 1.0 hold, their sign-off, listed weaknesses and open items |
