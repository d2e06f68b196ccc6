# Run 20 placements routed again with router2 and timing-driven rip-up

Every worst state_clk path of run 20 has 9.7 to 10.7 ns of routing against
1.6 to 2.0 ns of logic, so the placements of seeds 1 and 2 were routed again
with `--router router2 --tmg-ripup` (nextpnr 0.11.1), which rips up nets on
failing paths, where router1 does not. The routed netlists of run 20
(f3eec5d, the RTL of main 198f9c9 to 3255441) had their ROUTING attributes
removed, and the router and rip-up settings stored in the netlist were
rewritten, because nextpnr takes them from the netlist over the command
line. Each was then run with `--no-place` and `constraints/gmd_top.lpf`.

| Seed | Router | Result |
|---|---|---|
| 1 | router2, timing rip-up | did not converge: overused wires 10,100 at iteration 9, 26,927 at iteration 35 (77 min), stopped at 93 min |
| 2 | router2, timing rip-up | did not converge: 7,772 at iteration 20, 17,419 at iteration 35 (80 min), stopped at 93 min |
| 1 | router1 (control) | routed in 3,024 s, state_clk 82.50 MHz |

The control is not comparable with run 20's 85.25 MHz on seed 1. Loaded
after packing, the design kept none of the LPF's FREQUENCY constraints
(every clock was reported against 12 MHz), so neither router was timing
driven toward 90 and 125 MHz. With the overuse growing from iteration 9 on,
router2 is not a path to closure on this 75% full device, and the runs
were not repeated with the constraints restored.
