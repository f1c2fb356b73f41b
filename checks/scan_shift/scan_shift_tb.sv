`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  logic core_clk = 0;
  logic link_clk = 0;
  logic ring_clk = 0;
  logic [15:0] link_in_data = '0;
  wire [15:0] link_out_data;
  wire link_out_valid;
  wire link_out_clk;
  wire ring_out;
  wire bist_done;
  wire bist_fail;

  minorca_chip dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .link_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .bist_en        (1'b0),
    .link_in_valid  (1'b0),
    .link_in_data   (link_in_data),
    .ring_in        (1'b0),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_clk   (link_out_clk),
    .ring_out       (ring_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // The clocks rise at least 13 ns apart. A flop clocked from another domain than the rest
  // of its chain then takes two bits in one cycle or none, and the chain's length is off by one.
  initial begin
    #10.0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end
  initial begin
    #23.0;
    forever #(PERIOD / 2.0) link_clk = ~link_clk;
  end
  initial begin
    #36.0;
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  string clock_name [CHAINS];
  bit stream [CHAINS][];
  int compared [CHAINS];
  int unknown [CHAINS];
  int wrong [CHAINS];
  int first_bad [CHAINS];

  // walking one, alternating bits, a run of ones, then a 16-bit LFSR seeded by the chain
  function automatic void make_stream(int chain, int shifts);
    bit [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    stream[chain] = new[shifts];
    for (int index = 0; index < shifts; index++) begin
      if (index < 32) begin
        stream[chain][index] = index == 16;
      end else if (index < 96) begin
        stream[chain][index] = index % 2;
      end else if (index < 112) begin
        stream[chain][index] = 1;
      end else if (index < 128) begin
        stream[chain][index] = 0;
      end else begin
        stream[chain][index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  task automatic wait_falling_edge(string name);
    case (name)
      "core_clk": @(negedge core_clk);
      "link_clk": @(negedge link_clk);
      default: @(negedge ring_clk);
    endcase
  endtask

  // after shift k the output of a chain of n flops holds input bit k - n
  task automatic shift_chain(int chain, int shifts);
    for (int shift = 0; shift < shifts; shift++) begin
      if (shift > 0) wait_falling_edge(clock_name[chain]);
      if (shift >= length[chain]) begin
        compared[chain]++;
        if ($isunknown(link_out_data[chain])) begin
          unknown[chain]++;
        end else if (link_out_data[chain] !== stream[chain][shift - length[chain]]) begin
          wrong[chain]++;
        end
        if (first_bad[chain] < 0 && (unknown[chain] > 0 || wrong[chain] > 0)) begin
          first_bad[chain] = shift;
        end
      end
      link_in_data[chain] = stream[chain][shift];
    end
  endtask

  initial begin
    int longest;
    int shifts;
    bit failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name[chain]) ||
          !(clock_name[chain] inside {"core_clk", "link_clk", "ring_clk"})) begin
        $display("report: no length or clock for chain %0d", chain);
        $display("RESULT FAIL");
        $error("chain lengths or clocks missing");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // each chain is filled once and then read out whole
    shifts = 2 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain, shifts);
      first_bad[chain] = -1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int this_chain = chain;
      fork
        shift_chain(this_chain, shifts);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_bad[chain] < 0) begin
        $display("report: chain %0d, %s, %0d flops, %0d bits compared, all equal", chain, clock_name[chain],
                 length[chain], compared[chain]);
      end else begin
        failed = 1;
        $display("report: chain %0d, %s, %0d flops, %0d bits compared, %0d unknown, %0d wrong, first at shift %0d",
                 chain, clock_name[chain], length[chain], compared[chain], unknown[chain], wrong[chain],
                 first_bad[chain]);
      end
    end
    $display("report: %0d shifts at %0.1f ns, the clocks rising at least 13 ns apart", shifts, PERIOD);
    if (failed) begin
      $display("RESULT FAIL");
      $error("scan shift failed");
    end else begin
      $display("RESULT PASS");
    end
    $finish;
  end

endmodule
