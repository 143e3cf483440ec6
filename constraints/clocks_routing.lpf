# Clock constraints for routing a placed netlist (scripts/pnr.sh, second step).
# A netlist read back with --no-pack keeps none of the constraints that
# constraints/clocks.lpf gave before packing, so the global clock nets are
# constrained here by the names the packer gave them. scripts/clocks_check.py
# checks these against constraints/timing_targets.txt, and
# scripts/timing_check.py fails any clock left at nextpnr's default.
FREQUENCY NET "$glbnet$pipe_clk" 120.24 MHZ;
FREQUENCY NET "$glbnet$left_clk" 80.16 MHZ;
FREQUENCY NET "$glbnet$right_clk" 80.16 MHZ;
FREQUENCY NET "$glbnet$eth_clk" 125 MHZ;
FREQUENCY NET "$glbnet$eth_clk_90" 125 MHZ;
FREQUENCY NET "$glbnet$rgmii_rxc$TRELLIS_IO_IN" 125 MHZ;
FREQUENCY NET "$glbnet$osc25_clk$TRELLIS_IO_IN" 25 MHZ;
FREQUENCY NET "$glbnet$bunch_clk_p$TRELLIS_IO_IN" 40.08 MHZ;
FREQUENCY NET "$glbnet$crystal_clk$TRELLIS_IO_IN" 40.08 MHZ;
FREQUENCY NET "crossing_clk" 40.08 MHZ;
