// Build-time settings of the top-level testbench

// PLL instances inside novella_knn_top
`ifndef TB_PLL_A
`define TB_PLL_A dut.pll_io
`endif
`ifndef TB_PLL_B
`define TB_PLL_B dut.pll_core
`endif
`ifndef TB_PLL_C
`define TB_PLL_C dut.pll_ctrl
`endif

// core clock net, held low to stop core without a loss of lock
`ifndef TB_CORE_CLOCK
`define TB_CORE_CLOCK dut.core_clk
`endif

// RTL names that the probes force (left out with TB_NO_RTL_PROBES)
`ifndef TB_CORE_COMMAND_VALID
`define TB_CORE_COMMAND_VALID dut.core_cmd_valid_dst
`endif
`ifndef TB_CORE_RESET
`define TB_CORE_RESET dut.rst_core
`endif
// packer state once a frame's last word is written, and its commit into the result queue
`ifndef TB_PACKER_STATE
`define TB_PACKER_STATE dut.pack.state
`endif
`ifndef TB_PACKER_CLOSE
`define TB_PACKER_CLOSE 3'd5
`endif
`ifndef TB_RESULT_COMMIT
`define TB_RESULT_COMMIT dut.result_commit
`endif
`ifndef TB_CTRL_CLOCK
`define TB_CTRL_CLOCK dut.ctrl_clk
`endif
`ifndef TB_IO_CLOCK
`define TB_IO_CLOCK dut.io_clk
`endif
`ifndef TB_DROPPED_QUERIES
`define TB_DROPPED_QUERIES dut.control_domain.counter_dropped_queries
`endif
`ifndef TB_DROPPED_NEIGHBORS
`define TB_DROPPED_NEIGHBORS dut.control_domain.counter_dropped_neighbors
`endif
`ifndef TB_IO_FRAMES_TOTAL
`define TB_IO_FRAMES_TOTAL dut.net.sent_total
`endif
`ifndef TB_IO_RECORDS_TOTAL
`define TB_IO_RECORDS_TOTAL dut.net.records_total
`endif
`ifndef TB_IO_NEIGHBORS_TOTAL
`define TB_IO_NEIGHBORS_TOTAL dut.net.neighbors_total
`endif

// host command bytes into ctrl and the command FIFO's hold as ctrl sees it
`ifndef TB_HOST_VALID
`define TB_HOST_VALID dut.host_valid
`endif
`ifndef TB_HOST_READY
`define TB_HOST_READY dut.host_ready
`endif
`ifndef TB_HOST_LAST
`define TB_HOST_LAST dut.host_last
`endif
`ifndef TB_COMMAND_HELD
`define TB_COMMAND_HELD dut.net.cmd_held
`endif

// statistics counters at their sources, for the preload of each
`ifndef TB_RX_CLOCK
`define TB_RX_CLOCK dut.rx_clk
`endif
`ifndef TB_RX_COUNTER_TOTALS
`define TB_RX_COUNTER_TOTALS dut.net.rx_counters.totals
`endif
`ifndef TB_IO_COUNTER_TOTALS
`define TB_IO_COUNTER_TOTALS dut.net.io_counters.totals
`endif
`ifndef TB_CORE_COUNTER_TOTALS
`define TB_CORE_COUNTER_TOTALS dut.core_counters.totals
`endif
`ifndef TB_MEM
`define TB_MEM dut.mem
`endif
`ifndef TB_CONTROL
`define TB_CONTROL dut.control_domain
`endif

// FIFOs to core whose writers keep their own margin and leave wr_ready open
`ifndef TB_SCAN_POINT_FIFO
`define TB_SCAN_POINT_FIFO `TB_MEM.scan_point_fifo
`endif
`ifndef TB_RUN_READ_FIFO
`define TB_RUN_READ_FIFO `TB_MEM.run_read_fifo
`endif

// memory sizes for the case files
`ifndef TB_HOST_BYTES
`define TB_HOST_BYTES (1 << 20)
`endif
`ifndef TB_EXPECT_BYTES
`define TB_EXPECT_BYTES (1 << 20)
`endif
`ifndef TB_SCRIPT_WORDS
`define TB_SCRIPT_WORDS (1 << 16)
`endif
`ifndef TB_ENTRY_WORDS
`define TB_ENTRY_WORDS (1 << 17)
`endif
`ifndef TB_CHECK_WORDS
`define TB_CHECK_WORDS (1 << 16)
`endif

// SIM_SHORT shortens the SDRAM pause to 200 io cycles (1.6 us) and the PHY
// reset to 200 ctrl cycles (4 us); the checkers hold the design to the same.
`ifndef TB_SDRAM_PAUSE_NS
`define TB_SDRAM_PAUSE_NS 1600.0
`endif
`ifndef TB_PHY_RESET_MIN_NS
`define TB_PHY_RESET_MIN_NS 4000.0
`endif

// PHY transmit sampling point after TXC (internal delay of an RGMII-ID PHY)
`ifndef TB_PHY_TX_DELAY_NS
`define TB_PHY_TX_DELAY_NS 2.0
`endif

// rows of SDRAM backed by memory in the checker (512 rows hold every area)
`ifndef TB_SDRAM_ROW_BITS
`define TB_SDRAM_ROW_BITS 9
`endif
