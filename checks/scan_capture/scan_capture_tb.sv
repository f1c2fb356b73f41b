`timescale 1ns/1ps

// A register of the reference netlist, with a load port beside its clock. The check's driver
// wires LOAD, VALUE and STATE to ports of the reference's top. A model that read bench
// variables instead ran nine times slower, and one that took its chain place as a parameter
// needed 25 GB in the simulator.
module scan_capture_flop (
  output wire Q,
  output wire Q_N,
  output wire STATE,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire LOAD,
  input  wire VALUE
);

  logic state;

  assign Q = state;
  assign Q_N = ~state;
  assign STATE = state;

  always @(posedge CLK or negedge RESET_B or posedge LOAD) begin
    if (LOAD) begin
      state <= VALUE;
    end else if (!RESET_B) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

endmodule

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int DOMAINS = 3;
  localparam realtime PERIOD = 40.0;
  localparam realtime INPUT_DELAY = 18.0;
  localparam realtime STROBE = 20.0;
  localparam int REPORTED_ERRORS = 8;

  // tester pins
  logic [DOMAINS-1:0] clocks = '0;
  logic scan_en = 1'b1;
  logic link_in_valid = 1'b0;
  logic [15:0] link_in_data = '0;
  logic ring_in = 1'b0;
  wire [15:0] link_out_data;
  wire link_out_valid;
  wire link_out_clk;
  wire ring_out;
  wire bist_done;
  wire bist_fail;

  // reference clocks and register access, bit chain * MAX_LENGTH + place
  logic [DOMAINS-1:0] reference_clocks = '0;
  logic register_load = 1'b0;
  logic [CHAINS*MAX_LENGTH-1:0] register_value = '0;
  wire [CHAINS*MAX_LENGTH-1:0] register_state;

  minorca_chip dut (
    .core_clk       (clocks[0]),
    .link_clk       (clocks[1]),
    .ring_clk       (clocks[2]),
    .core_rst_n     (1'b1),
    .link_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .bist_en        (1'b0),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .ring_in        (ring_in),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_clk   (link_out_clk),
    .ring_out       (ring_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // the synthesized netlist without scan, clocked only at the capture edge
  minorca_chip_reference reference (
    .register_load  (register_load),
    .register_value (register_value),
    .register_state (register_state),
    .core_clk       (reference_clocks[0]),
    .link_clk       (reference_clocks[1]),
    .ring_clk       (reference_clocks[2]),
    .core_rst_n     (1'b1),
    .link_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b0),
    .bist_en        (1'b0),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .ring_in        (ring_in),
    .link_out_valid (),
    .link_out_data  (),
    .link_out_clk   (),
    .ring_out       (),
    .bist_done      (),
    .bist_fail      ()
  );

  string domain_name [DOMAINS] = '{"core_clk", "link_clk", "ring_clk"};
  int length [CHAINS];
  int chain_domain [CHAINS];
  int longest;
  int patterns;
  int captured;
  bit early_unload;

  // chain places, from the driver's list
  string register_name [CHAINS][MAX_LENGTH];
  int registers_at [CHAINS][MAX_LENGTH];
  bit load_inverted [CHAINS][MAX_LENGTH];
  bit unload_inverted [CHAINS][MAX_LENGTH];
  bit masked [CHAINS][MAX_LENGTH];

  logic load [CHAINS][MAX_LENGTH];
  logic expected [CHAINS][MAX_LENGTH];

  int cycle;
  int scan_en_cycle = -1;
  int strobe_errors;

  int compared [DOMAINS];
  int skipped [DOMAINS];
  int changed [DOMAINS];
  int wrong [DOMAINS];
  int unknown [DOMAINS];
  int reference_unknown [DOMAINS];
  int errors;

  bit [31:0] random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // one line a register: name, chain, place, load and unload inversion, masked
  function automatic bit read_places(string file_name);
    int file;
    string register;
    int chain;
    int position;
    int load_invert;
    int unload_invert;
    int mask;
    file = $fopen(file_name, "r");
    if (file == 0) return 0;
    while ($fscanf(file, "%s %d %d %d %d %d", register, chain, position, load_invert, unload_invert, mask) == 6) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= MAX_LENGTH) return 0;
      register_name[chain][position] = register;
      registers_at[chain][position]++;
      load_inverted[chain][position] = load_invert;
      unload_inverted[chain][position] = unload_invert;
      masked[chain][position] = mask;
    end
    $fclose(file);
    return 1;
  endfunction

  // tester protocol
  always @(scan_en) scan_en_cycle = cycle;

  task automatic cycle_start(logic [DOMAINS-1:0] dut_edges, logic [DOMAINS-1:0] reference_edges);
    cycle++;
    clocks = dut_edges;
    reference_clocks = reference_edges;
  endtask

  task automatic cycle_end(int strobe_index);
    #(STROBE - INPUT_DELAY);
    clocks = '0;
    reference_clocks = '0;
    if (strobe_index >= 0) strobe(strobe_index);
    #(PERIOD - STROBE);
  endtask

  // scan bits for shift edge `shift` (1 to longest), with zeros first on a short chain
  task automatic drive_scan_inputs(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int position = longest - shift;
      link_in_data[chain] = position < length[chain] ?
                            load[chain][position] ^ load_inverted[chain][position] : 1'b0;
    end
  endtask

  // unload strobe `index` reads the flop `index` places before the end of each chain
  task automatic strobe(int index);
    assert (cycle != scan_en_cycle) else begin
      strobe_errors++;
      $error("scan outputs strobed in tester cycle %0d, in which scan_en changed", cycle);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int position = length[chain] - 1 - index;
      automatic logic want;
      automatic logic got;
      if (position < 0) continue;
      if (masked[chain][position] && chain_domain[chain] == captured) begin
        skipped[captured]++;
        continue;
      end
      want = expected[chain][position];
      got = link_out_data[chain] ^ unload_inverted[chain][position];
      compared[captured]++;
      if ($isunknown(want)) begin
        reference_unknown[captured]++;
      end else if ($isunknown(got)) begin
        unknown[captured]++;
      end else if (got !== want) begin
        wrong[captured]++;
      end else begin
        continue;
      end
      if (errors < REPORTED_ERRORS) begin
        $display("report: after the %s capture, chain %0d place %0d: expected %b, unloaded %b, %s",
                 domain_name[captured], chain, position, want, got, register_name[chain][position]);
      end
      errors++;
    end
  endtask

  // a new pseudo-random load for every chain place
  task automatic make_load(int pattern);
    random_state = 32'h2545_f491 ^ (32'(pattern + 1) * 32'h9e37_79b9);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        load[chain][position] = next_random() >> 31;
      end
    end
  endtask

  task automatic load_reference();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        register_value[chain * MAX_LENGTH + position] = load[chain][position];
      end
    end
    register_load = 1'b1;
    #1;
    register_load = 1'b0;
  endtask

  // the reference's state after the capture, and the registers that the capture changed
  task automatic sample_reference();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        expected[chain][position] = register_state[chain * MAX_LENGTH + position];
        if (chain_domain[chain] == captured && !masked[chain][position] &&
            expected[chain][position] !== load[chain][position]) begin
          changed[captured]++;
        end
      end
    end
  endtask

  initial begin
    int patterns_per_domain;
    string name;
    bit failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          length[chain] > MAX_LENGTH || !$value$plusargs($sformatf("clock%0d=%%s", chain), name)) begin
        $display("report: no length or clock for chain %0d", chain);
        $error("chain lengths or clocks missing");
        $finish;
      end
      chain_domain[chain] = -1;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (name == domain_name[domain]) chain_domain[chain] = domain;
      end
      if (chain_domain[chain] < 0) begin
        $display("report: chain %0d has the unknown clock %s", chain, name);
        $error("chain clock unknown");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("patterns_per_domain=%d", patterns_per_domain) || patterns_per_domain < 1) begin
      $display("report: no pattern count");
      $error("pattern count missing");
      $finish;
    end
    if (!$value$plusargs("places=%s", name) || !read_places(name)) begin
      $display("report: no list of chain places");
      $error("chain places missing");
      $finish;
    end
    patterns = DOMAINS * patterns_per_domain;
    early_unload = $test$plusargs("early_unload");

    // every chain place holds exactly one register of the reference
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (registers_at[chain][position] != 1) begin
          $display("report: chain %0d place %0d holds %0d registers of the reference", chain, position,
                   registers_at[chain][position]);
          $error("reference registers do not match the chains");
          $finish;
        end
      end
    end
    #PERIOD;

    // load 0, then each capture followed by the unload of its response and the next load
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      automatic bit unload = pattern > 0 && !(early_unload && pattern == 1);
      make_load(pattern);

      // first scan bit in, first unload strobe
      cycle_start('0, '0);
      #INPUT_DELAY;
      drive_scan_inputs(1);
      cycle_end(unload ? 0 : -1);

      for (int shift = 1; shift <= longest; shift++) begin
        cycle_start('1, '0);
        #INPUT_DELAY;
        if (shift < longest) begin
          drive_scan_inputs(shift + 1);
        end else if (pattern < patterns) begin
          scan_en = 1'b0;
        end
        cycle_end(pattern > 0 && shift < longest ? shift : -1);
      end
      if (pattern == patterns) break;

      // reference load and functional pins while scan_en settles
      cycle_start('0, '0);
      #1;
      load_reference();
      #(INPUT_DELAY - 2);
      {link_in_valid, ring_in, link_in_data} = 18'(next_random());
      cycle_end(-1);

      // one capture edge of one domain in both netlists
      captured = pattern % DOMAINS;
      cycle_start(1 << captured, 1 << captured);
      #1;
      sample_reference();
      #(INPUT_DELAY - 1);
      scan_en = 1'b1;
      cycle_end(early_unload && pattern == 0 ? 0 : -1);
    end

    failed = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      automatic int faults = wrong[domain] + unknown[domain] + reference_unknown[domain];
      $display("report: %s, %0d captures: %0d bits compared, %0d changed by the capture, %0d masked, %0d wrong, %0d unknown, %0d unknown in the reference",
               domain_name[domain], patterns_per_domain, compared[domain], changed[domain], skipped[domain],
               wrong[domain], unknown[domain], reference_unknown[domain]);
      if (faults > 0 || compared[domain] == 0) failed = 1;
    end
    $display("report: %0d tester cycles of %0.1f ns, inputs %0.1f ns and strobes %0.1f ns after each edge",
             cycle, PERIOD, INPUT_DELAY, STROBE);
    if (strobe_errors > 0) begin
      $display("report: the tester protocol was broken, %0d unload strobes fell in a cycle in which scan_en changed",
               strobe_errors);
    end else if (failed) begin
      $display("RESULT FAIL");
      $error("scan capture failed");
    end else begin
      $display("RESULT PASS");
    end
    $finish;
  end

endmodule
