# Full place and route 6: a stale netlist, discarded

This run was meant to place and route commit d2954da, the first commit of
the streamed-probe engine, on seeds 1 to 4 with `make pnr-seeds
BUILD=build/lead/pnr6`. Synthesis ran into `build/lead/pnr6/synth`, but
`scripts/pnr.sh` read `build/synth/gmd_top.json` whatever the build folder
was, and that file held a netlist synthesized at 11:24 the same day from an
earlier tree with the in-flight engine. The routed design had no
`history_tag` or `stream_owner` cell, which is how the mistake was found.

Seed 1 finished (state_clk 72.84 MHz, tx_clk 105.74 MHz, rx_clk[0]
123.59 MHz); seeds 2 to 4 were stopped. None of these figures describe the
streamed-probe engine, and they are not used anywhere.

Commit 0bf7b48 makes `scripts/pnr.sh` take the netlist as an argument,
passes `SYNTH_JSON` to it from `mk/pnr.mk`, and gives `seeds.sh` the same
root, so a run with another `BUILD` routes its own netlist. Run 7 is the
first full run of the streamed-probe engine.

Two paths of the stale run still applied to the current design and were
fixed before run 7 ended: the transmit reset net at the head of the tx_clk
path through the frame-done test (commit b783bad), and the descriptor
queue's reset gate at the head of the worst state_clk path.
