`ifndef RIM_LANES
`define RIM_LANES 16
`endif

package rim_pkg;

  // sizing
  localparam int LANES = `RIM_LANES;
  localparam int ANTENNAS = 4;
  localparam int DELAYS_PER_PASS = LANES / ANTENNAS;
  localparam int PARTITIONS = 8;
  localparam int CANDIDATES = 8;
  localparam int DELAYS = 512;
  localparam int DELAYS_PER_PARTITION = DELAYS / PARTITIONS;
  localparam int CHIPS = 256;
  localparam int RING_SAMPLES = 2048;

  // words
  localparam int SAMPLE_BITS = 12;
  localparam int WORD_BITS = ANTENNAS * 2 * SAMPLE_BITS;
  localparam int CHIP_BITS = 4;
  localparam int REPLICA_BITS = CANDIDATES * 2 * CHIP_BITS;
  localparam int ACC_BITS = 25;
  localparam int PSUM_BITS = 32;
  localparam int PART_SUM_BITS = 38;
  localparam int TOTAL_SUM_BITS = 41;

  // clk_core cycles of one occasion, with room for the holds and the fill
  localparam int OCCASION_CYCLE_BITS = $clog2(2 * DELAYS_PER_PARTITION * CHIPS * CANDIDATES * ANTENNAS / LANES);

  // load bus kinds
  localparam logic [1:0] LD_SAMPLE = 2'd0;
  localparam logic [1:0] LD_REPLICA = 2'd1;
  localparam logic [1:0] LD_PROBE = 2'd2;

  // register commands that cross to clk_core
  localparam logic [1:0] COMMAND_CONTROL = 2'd0;
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_REPLICA = 2'd2;

  // scan chains, fixed after the first synthesis
  localparam int CORR_SCAN_CHAINS = 12;
  localparam int TOP_CORE_SCAN_CHAINS = 13;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_IN = CORR_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;
  localparam int TOP_SCAN_OUT = PARTITIONS * CORR_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;

endpackage
