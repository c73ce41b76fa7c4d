`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime PERIOD = 5.0;        // clk_test, 200 MHz
  localparam int EXTRA = 256;              // bits checked at each chain's output

  logic              clk_test = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional clocks are parked low, as in the shift constraints. Every other functional input is X, so
  // that any dependence of the shift on it shows at scan_out.
`ifdef SCAN_TOP
  pisgah_bow dut (
    .clk_core   (1'b0),
    .rst_core_n (1'bx),
    .clk_slc0   (1'b0),
    .clk_slc1   (1'b0),
    .clk_slc2   (1'b0),
    .clk_slc3   (1'b0),
    .rst_slc0_n (1'bx),
    .rst_slc1_n (1'bx),
    .rst_slc2_n (1'bx),
    .rst_slc3_n (1'bx),
    .slc0_data  ({152{1'bx}}),
    .slc1_data  ({152{1'bx}}),
    .slc2_data  ({152{1'bx}}),
    .slc3_data  ({152{1'bx}}),
    .clk_ser    (1'b0),
    .rst_ser_n  (1'bx),
    .ln0_data   (),
    .ln1_data   (),
    .ln2_data   (),
    .ln3_data   (),
    .ln4_data   (),
    .ln5_data   (),
    .ln6_data   (),
    .ln7_data   (),
    .ln0_hdr    (),
    .ln1_hdr    (),
    .ln2_hdr    (),
    .ln3_hdr    (),
    .ln4_hdr    (),
    .ln5_hdr    (),
    .ln6_hdr    (),
    .ln7_hdr    (),
    .st_data    (),
    .st_lock    (),
    .st_aligned (),
    .st_error   (),
    .clk_test   (clk_test),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // The top's clock muxes give both clock ports of the partition the scan clock.
  bow_slice dut (
    .clk_slc    (clk_test),
    .rst_slc_n  (1'bx),
    .sl_data    ({152{1'bx}}),
    .clk_core   (clk_test),
    .rst_core_n (1'bx),
    .eb_data    (),
    .eb_valid   (),
    .eb_marker  (),
    .cfg_valid  (1'bx),
    .cfg_addr   (4'bx),
    .cfg_wdata  (32'bx),
    .cfg_rsel   (4'bx),
    .sts_rdata  (),
    .sts_lock   (),
    .sts_busy   (),
    .sts_error  (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAIN TABLE
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  // Each chain gets its own sequence, so that two chains that were swapped or joined do not pass.
  localparam int MAX_EDGES = 8192;
  bit sequence_bits [CHAINS][MAX_EDGES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int index = 0; index < MAX_EDGES; index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sequence_bits[chain][index] = state[0];
      end
    end
  end

  // SHIFT AND COMPARE
  // Each cycle the bench presents a bit on every scan_in while clk_test is low, samples scan_out a quarter
  // period before the rising edge, and counts edges. After k edges a chain of length L shows the bit presented
  // before edge k - L, and before that the X that every flip-flop starts with.
  int errors = 0;
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int unknown_after [CHAINS];

  initial begin
    int chains_given;
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $display("SCAN SHIFT FAIL: +chains=%0d given for a design with %0d chains", chains_given, CHAINS);
      $finish;
    end
    #0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if ($value$plusargs(name, value)) begin
        length[chain] = value;
      end else begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if ($value$plusargs(name, value)) begin
        invert[chain] = value;
      end else begin
        $display("SCAN SHIFT FAIL: no inversion for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = -1;
      mismatches[chain] = 0;
      unknown_after[chain] = 0;
    end

    if (longest + EXTRA >= MAX_EDGES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench's %0d edges", longest, MAX_EDGES);
      $finish;
    end

    for (int edges = 0; edges <= longest + EXTRA; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sequence_bits[chain][edges];
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen)) first_known[chain] = edges;
        if (edges >= length[chain]) begin
          if ($isunknown(seen)) begin
            unknown_after[chain]++;
          end else if (seen !== (sequence_bits[chain][edges - length[chain]] ^ invert[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
      #(PERIOD / 4);
      clk_test = 1'b1;
      #(PERIOD / 2);
      clk_test = 1'b0;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = first_known[chain] == length[chain] && mismatches[chain] == 0 && unknown_after[chain] == 0;
      $display("chain %2d: %5d flops, inverts %0d, first known after %5d edges, %0d bits checked, %0d wrong, %0d unknown %s",
               chain, length[chain], invert[chain], first_known[chain], longest + EXTRA + 1 - length[chain],
               mismatches[chain], unknown_after[chain], good ? "ok" : "FAIL");
      if (!good) errors++;
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
