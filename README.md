# ofdm_evm

ofdm_evm is the frequency-domain back end of a handheld vector signal
analyzer. It estimates the channel from OFDM reference symbols, tracks
the common phase from pilots, equalizes and slices two bins per cycle,
and accumulates error power per subcarrier and per symbol together with
constellation histograms. It is hardened as one flat macro in IHP SG13G2
at 120 MHz with eight SRAMs.

![Routed layout of release 1.1 (build of commit b537d17)](runs/layout.png)

**Release 1.1 is commit db0de2b.** Its build, made once from a clean
clone of commit b537d17 by `make signoff`, is signed off: `signoff run
signoff/ofdm_evm.toml --release` ended SIGNOFF PASS, with 31 checks
passed and none open (run record
"Release 1.1 build and run"). Commit db0de2b adds only the views of that
build. Release 1.1 mends the Liberty-check miss of release 1.0 by moving
far port buffers to their pins, and its ECO buffers loaded SRAM outputs
and reads its constraints after the parasitics. The document "ofdm_evm
release notes" lists what the release holds, its sign-off, its listed
weaknesses and what is open.

## 1 Targets and results

The table below gives each target of the requirements against the figure
of the release run, which read the build of commit b537d17 at commit
db0de2b (RTL e8f4404). Both sign-off runs of the release, the one inside
`make signoff` and the release run, gave the same figures.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns) | +0.054 ns (an SRAM read into a lane register), typical +2.159, fast +2.697 | release run, db0de2b |
| Hold, every corner and mode | no negative slack | +0.029 ns (fast, both modes, at s_axis_tuser[8]), +0.068 (typical), +0.057 (slow) | release run, db0de2b |
| Host clock | 60 MHz (16.666 ns) | met, within the setup figures above | release run, db0de2b |
| Scan shift | 25 MHz, eight chains | setup +4.444 ns and hold +0.029 ns in shift mode, with the 100 ps clk/aclk allowance; 8 chains of 528 to 530 flops with a pattern through each (tests/scan_shift.sh) | release run and `make signoff`, b537d17 |
| Flow timing against sign-off | within about 25 ps | setup and hold equal to sign-off's to the rounding in all six mode and corner pairs (the ECO now reads the parasitics before the constraints) | `make signoff`, b537d17 |
| Throughput | 240 Mbins/s | 240.01 Mbins/s (goal passed) | release run, db0de2b |
| Coefficient pass | TREADY low at most 1,100 cycles | 1,050 cycles | release run, db0de2b |
| Tracker | phasor before the first data bin | met, the first data beat taken at once after a 40-cycle gap | bench, 4973776 |
| Cells | about 31,000 | 54,765 synthesized and 51,513 logic cells (two lanes, specification section 4.6), within the 1.5x size limit | release run, db0de2b |
| Outline | 1.5:1, 54% at floorplan, die at most 3,408,200 um2 | core 2,233.92 x 1,489.32 um, die 2,254.08 x 1,512.00 um (3,408,169 um2, goal passed), 58.0% utilization at the end | release run, db0de2b |
| Routing | Metal1 to Metal5, no overflow | 0 overflow, 0 router violations, 2,652,064 um of wire with none above Metal5 | release run, db0de2b |
| Electrical limits | Liberty's and the kit's | no miss; worst slew 0.484 of 0.595 ns, load 56.57 of 64 fF (hist_l1_c0 A_DOUT[11]), fanout 8 of 8 | release run, db0de2b |
| Clock tree | fanout 8, slew at most 150 ps, port registers near the mean | clock slew 127.3 ps, port skew 0.363 ns (clk, slow), clk latency 2.177 ns (slow), every tree net at fanout 8 or less | release run, db0de2b |
| SRAM input hold (DR-8) | met | met at every corner | release run, db0de2b |
| Static IR drop | 3% per rail | 0.10% (VDD 1.24 mV, VSS 1.07 mV), fed at the 580 VDD and 600 VSS points of the chip's TopMetal2 straps | release run, db0de2b |
| Power, workload | no limit | 70.06 mW (25.21 mW in the SRAMs, 15.14 mW clock) | release run, db0de2b |
| Idle power | at most 15% of sustained | 10.74% (standard cells 4.81 of 44.80 mW, typical corner, extracted wires; the clock tree is 3.57 mW of the idle figure) | `make signoff` (tests/idle_power.sh), b537d17 |
| DRC, LVS, antennas | clean | drc passed (main rules, density not checked), lvs passed, antenna passed; the kit's extra DRC rules passed once on the same GDS (2 h 23 min) | release run, db0de2b; extra rules by signoff/ofdm_evm_extra_drc.toml on the build of b537d17 |
| Equivalence, structure, crossings, rtl | pass | all pass on the final netlist | release run, db0de2b |
| Coverage | 90% lines and branches | 98.4% lines, 97.8% branches | release run, db0de2b |
| Mutants | 85% and 70% | 93.3% and 100% at the release, with two survivors; 96.7% and 100% with the bench of commit 4c9b87c, which catches mutant 14, one survivor (section 2.3) | release run, db0de2b; CI run of 4c9b87c (`signoff run --only lock,design,bench,mutants,coverage`) |
| Gate-level simulation | pass | 24 of 24 items | release run, db0de2b |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | built by `make views`; rebuilt check passed against views/; LEF against GDS passed; Liberty against the flat block passed, every port within 20 ps (worst 17.2 ps, stream ports at slow, section 2.3) | release run and `make signoff`, b537d17 |

## 2 Status

### 2.1 Closed

RTL freeze is declared at commit f48caf3, with the outline fixed as the
specification's section 6.4 gives (die 2,254.08 x 1,512.00 um, core
2,233.92 x 1,489.32 um). Two changes followed it, each for a report.
Ingress's beat fields changed for a global-route timing report (commit
4973776), and the state registers kept their encoding for sign-off's rtl
check (commit e8f4404). The RTL has not changed since.

Every check of the sign-off command passed on the release build, with
nothing pending, and every own check passed. The flow repairs against
sign-off's corners (maximum RC at slow, minimum RC at fast) from
placement on, and its ECO reads the constraints after the parasitics, as
sign-off does. The electrical limits are in the flow's constraints, the
tree stage keeps every tree net at fanout 8 or less, each signal port
keeps its buffer within 100 um of its pin, and the ECO buffers any SRAM
output loaded above 90% of its limit. The run record "Closure on the
second database" follows each class of miss from the first routed
database to release 1.0, and the run record "Release 1.1 build and run"
gives what changed since.

### 2.2 Open

Nothing is open at sign-off or in the project's own checks.

### 2.3 Listed weaknesses

- One mutant survives sign-off's mutant check: mutant 11, a redundant
  host_access read request of the estimate memory during a histogram
  read, whose answer is not selected. It is not seen at the ports by the
  bench, no test was found that tells it apart, and it stays listed.
  Mutant 14, which clocks the coefficient pass's clock gate on the
  inverted edge, survived in release 1.1 too; it shortens the pass by one
  cycle (1,049 instead of 1,050), and the bench of commit 4c9b87c, which
  checks the pass's exact length as the specification's section 4.4 now
  gives it, catches it (test backpressure). That bench is not part of
  the release 1.1 commit.
- The Liberty models of the stream ports (s_axis_*) read 16 to 17 ps
  from the flat block's slack at the slow corner, in both modes and in
  the same sense at every such port, against the check's 20 ps; the
  other ports are within 10.5 ps. The 168 ingress registers behind those
  ports hang on delaybuf_47_clk, 65 um from the clk pin, while every
  other clk register is behind clkbuf_0_clk, 930 um away on the same
  port net. The models are written with no driver at clk and the flat
  block with the assumed sg13g2_buf_8. A run without the driving cell
  moved the ingress branch 12.4 ps against the others, but in the other
  direction, so the cause is not found (run record "Release 1.1 build
  and run", section 6).
- Hold at the fast corner is +0.029 ns at a stream input
  (s_axis_tuser[8]), with the ECO's repair margin of 0.04 ns.
- The stages before the ECO read their constraints before any
  parasitics, so their port budgets may take another reference register
  than sign-off's; the ECO, which repairs last, reads them as sign-off
  does.
- The tree builder balances the gated clock branches with delay buffers
  on the free ones, and clk reaches its registers 2.18 ns after the pin
  at slow, so 5% derates on the clock paths cost setup and hold where
  branches part near the root.
- The global-route estimate read setup 0.12 ns worse than extraction in
  the release build, so that stage's repair sized paths that routing then
  met.
- Each antenna round of the ECO reroutes the whole block (about 10 to
  17 minutes).
- The everyday sign-off configuration leaves out the kit's extra DRC
  rules (signoff/ofdm_evm.toml, [decks]). signoff/ofdm_evm_extra_drc.toml
  runs them on their own; they passed on the release 1.1 GDS in 2 h 23
  min (and on the release 1.0 GDS in 2 h 27 min).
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow's stages, each saving its database under build/flow, with `eco` repairing the routed database against extracted parasitics |
| `make scan-shift`, `idle-power`, `clock-report`, `xcheck` | the project's own checks (scan shift through every chain, idle to sustained power, clock arrival at the registers, four-state reset) |
| `make flow-timing` | the flow's own timing of the final database in each mode and corner, for comparison with sign-off |
| `make views` | LEF with antenna areas, slow, fast and typical Liberty, netlist, max and min RC SPEF and both mode SDCs under build/flow/views |
| `make check-views` | the LEF against the GDS, and the Liberty models against the flat block in a small harness |
| `make signoff` | the whole level from the checkout to GDS, then the sign-off command and the project's own checks |
| `make cases` | the test cases, regenerated from the reference model |

The hand-off views are listed below with their sizes from the release
1.1 build (commit b537d17). The small text views are also committed under views/,
and sign-off's rebuilt check compares them with the ones just built.

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| layout | build/flow/6_final.gds | 72,260,478 | no |
| netlist | build/flow/views/ofdm_evm.v | 14,550,338 | no |
| parasitics, maximum RC | build/flow/views/ofdm_evm_max_rc.spef | 58,466,186 | no |
| parasitics, minimum RC | build/flow/views/ofdm_evm_min_rc.spef | 58,496,826 | no |
| abstract | views/ofdm_evm.lef | 67,988 | yes |
| timing, slow, fast and typical | views/ofdm_evm_{slow,fast,typ}.lib | 270,090 to 270,113 each | yes |
| constraints, func and shift | views/ofdm_evm_{func,shift}.sdc | 113,994 and 114,263 | yes |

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
| ofdm_evm release notes | doc/release_notes.rst | what releases 1.1 and 1.0 hold, their sign-off, listed weaknesses and open items |
