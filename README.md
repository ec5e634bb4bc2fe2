# ofdm_evm

ofdm_evm is the frequency-domain back end of a handheld vector signal
analyzer. It estimates the channel from OFDM reference symbols, tracks
the common phase from pilots, equalizes and slices two bins per cycle,
and accumulates error power per subcarrier and per symbol together with
constellation histograms. It is hardened as one flat macro in IHP SG13G2
at 120 MHz with eight SRAMs.

![Routed layout of release 1.0 (build of commit 6d142fe)](runs/layout.png)

**Release 1.0 is commit 773ef78.** Its build, made once from a clean clone
of commit 6d142fe by `make signoff`, is signed off: `signoff run
signoff/ofdm_evm.toml --release` ended SIGNOFF PASS, with 31 checks
passed and none open (run record "Release 1.0 build and run"). Commit
773ef78 adds only the views of that build and removes the last pending
rows. The document "ofdm_evm release 1.0 notes" lists what the release
holds, its sign-off, its listed weaknesses and what is open.

## 1 Targets and results

The table below gives each target of the requirements against the figure
of the release run, which read the build of commit 6d142fe at commit
773ef78 (RTL e8f4404). Both sign-off runs of the release, the one inside
`make signoff` and the release run, gave the same figures.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 120 MHz (8.333 ns) | +0.048 ns (an SRAM read into a lane register), typical +2.159, fast +2.696 | release run, 773ef78 |
| Hold, every corner and mode | no negative slack | +0.029 ns (fast, both modes), +0.065 (typical), +0.085 (slow) | release run, 773ef78 |
| Host clock | 60 MHz (16.666 ns) | met, within the setup figures above | release run, 773ef78 |
| Scan shift | 25 MHz, eight chains | setup +4.397 ns and hold +0.029 ns in shift mode, with the 100 ps clk/aclk allowance; 8 chains of 528 to 530 flops with a pattern through each (tests/scan_shift.sh) | release run and `make signoff`, 6d142fe |
| Flow timing against sign-off | within about 25 ps | setup equal to sign-off's in all six mode and corner pairs; hold 10 to 17 ps off at the port paths in `make signoff`, and equal to the rounding with the report's order fixed (commit 0479c39) | `make signoff`, 6d142fe |
| Throughput | 240 Mbins/s | 240.01 Mbins/s (goal passed) | release run, 773ef78 |
| Coefficient pass | TREADY low at most 1,100 cycles | 1,050 cycles | release run, 773ef78 |
| Tracker | phasor before the first data bin | met, the first data beat taken at once after a 40-cycle gap | bench, 4973776 |
| Cells | about 31,000 | 54,765 synthesized and 51,513 logic cells (two lanes, specification section 4.6), within the 1.5x size limit | release run, 773ef78 |
| Outline | 1.5:1, 54% at floorplan, die at most 3,408,200 um2 | core 2,233.92 x 1,489.32 um, die 2,254.08 x 1,512.00 um (3,408,169 um2, goal passed), 58.0% utilization at the end | release run, 773ef78 |
| Routing | Metal1 to Metal5, no overflow | 0 overflow, 0 router violations, 2,652,467 um of wire with none above Metal5 | release run, 773ef78 |
| Electrical limits | Liberty's and the kit's | no miss; worst slew 0.470 of 0.595 ns, load 62.12 of 64 fF (coef_odd A_DOUT[10]), fanout 8 of 8 | release run, 773ef78 |
| Clock tree | fanout 8, slew at most 150 ps, port registers near the mean | clock slew 128.2 ps, port skew 0.410 ns (clk, slow), clk latency 2.144 ns (slow), every tree net at fanout 8 or less | release run, 773ef78 |
| SRAM input hold (DR-8) | met | met at every corner | release run, 773ef78 |
| Static IR drop | 3% per rail | 0.10% (VDD 1.24 mV, VSS 1.06 mV), fed at the 580 VDD and 600 VSS points of the chip's TopMetal2 straps | release run, 773ef78 |
| Power, workload | no limit | 70.11 mW (25.21 mW in the SRAMs, 15.15 mW clock) | release run, 773ef78 |
| Idle power | at most 15% of sustained | 10.72% (standard cells 4.81 of 44.85 mW, typical corner, extracted wires; the clock tree is 3.57 mW of the idle figure) | `make signoff` (tests/idle_power.sh), 6d142fe |
| DRC, LVS, antennas | clean | drc passed (main rules, density not checked), lvs passed, antenna passed; the kit's extra DRC rules passed once on the same GDS (2 h 27 min) | release run, 773ef78; extra rules by signoff/ofdm_evm_extra_drc.toml on the build of 6d142fe |
| Equivalence, structure, crossings, rtl | pass | all pass on the final netlist | release run, 773ef78 |
| Coverage | 90% lines and branches | 98.4% lines, 97.8% branches | release run, 773ef78 |
| Mutants | 85% and 70% | 93.3% and 100%, with two survivors (section 2.3) | release run, 773ef78 |
| Gate-level simulation | pass | 24 of 24 items | release run, 773ef78 |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | built by `make views`; rebuilt check passed against views/; LEF against GDS passed; **Liberty against the flat block 28 ps apart at s_axis_tlast and 27 ps at s_axis_tuser[11]** (limit 20 ps, slow corner), every other port within 20 ps | release run and `make signoff`, 6d142fe |

## 2 Status

### 2.1 Closed

RTL freeze is declared at commit f48caf3, with the outline fixed as the
specification's section 6.4 gives (die 2,254.08 x 1,512.00 um, core
2,233.92 x 1,489.32 um). Two changes followed it, each for a report.
Ingress's beat fields changed for a global-route timing report (commit
4973776), and the state registers kept their encoding for sign-off's rtl
check (commit e8f4404). The RTL has not changed since.

Every check of the sign-off command passed on the release build, with
nothing pending. The flow repairs against sign-off's corners (maximum RC
at slow, minimum RC at fast) from placement on, and its timing of the
final database agrees with sign-off's. The electrical limits are in the
flow's constraints, the tree stage keeps every tree net at fanout 8 or
less, and each signal port keeps its buffer at the pin. The run record
"Closure on the second database" follows each class of miss from the
first routed database to the release.

### 2.2 Open

Nothing is open at sign-off. The project's own checks leave one miss.

- The Liberty check of the views fails at s_axis_tlast (28.1 ps) and
  s_axis_tuser[11] (27.1 ps) at the slow corner, against 20 ps. These
  ports, with s_axis_tuser[10] and [9], already had a long-wire buffer
  from global placement, about 900 um from the pin for s_axis_tlast, so
  buffer_ports gave them none at the pin, and the placement stage held
  the net as it stood. Moving such a buffer to the pin, or removing it
  before buffer_ports, is the fix, and needs a rebuild from placement.

### 2.3 Listed weaknesses

- Two mutants survive sign-off's mutant check. Mutant 11 is a redundant
  host_access read request, and mutant 14 clocks the coefficient pass's
  clock gate on the inverted edge. Neither is seen at the ports by the
  bench, no test was found that tells them apart, and they stay listed.
- The ECO stage counts slew and load misses with OpenSTA's counting
  commands, which miss an SRAM output over its Liberty limit (run record
  "Closure on the second database", section 9). The release database
  has 1.9 fF to spare at its worst SRAM output, which the ECO did not
  touch. A fix was run on run 3's database only and is not in the flow.
- Hold at the fast corner depends on the ECO's reroute of its own hold
  buffers, which took 0.033 ns of the 0.04 ns repair margin in run 3 and
  0.011 ns in the release build (+0.029 ns at sign-off).
- The tree builder balances the gated clock branches with delay buffers
  on the free ones, and clk reaches its registers 2.14 ns after the pin
  at slow, so 5% derates on the clock paths cost setup and hold where
  branches part near the root.
- The global-route estimate read setup 0.30 ns worse than extraction in
  the release build, so that stage's repair sized paths that routing then
  met.
- Each antenna round of the ECO reroutes the whole block (about 10
  minutes).
- The everyday sign-off configuration leaves out the kit's extra DRC
  rules (signoff/ofdm_evm.toml, [decks]). signoff/ofdm_evm_extra_drc.toml
  runs them on their own, which took 2 h 27 min on the release GDS.
- A make target that calls make again (the own checks inside `make
  signoff`) sees the platform's DONT_USE_CELLS twice, so the first such
  call reruns synthesis once (2.5 minutes), with the same netlist, as the
  unchanged floorplan stamp of the release build shows.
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
1.0 build (commit 6d142fe). The small text views are also committed under views/,
and sign-off's rebuilt check compares them with the ones just built.

| View | File | Size (bytes) | Committed |
|---|---|---|---|
| layout | build/flow/6_final.gds | 72,316,558 | no |
| netlist | build/flow/views/ofdm_evm.v | 14,554,961 | no |
| parasitics, maximum RC | build/flow/views/ofdm_evm_max_rc.spef | 58,553,260 | no |
| parasitics, minimum RC | build/flow/views/ofdm_evm_min_rc.spef | 58,582,683 | no |
| abstract | views/ofdm_evm.lef | 68,030 | yes |
| timing, slow, fast and typical | views/ofdm_evm_{slow,fast,typ}.lib | 270,082 to 270,114 each | yes |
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
| ofdm_evm release 1.0 notes | doc/release_notes.rst | what release 1.0 holds, its sign-off, listed weaknesses and open items |
