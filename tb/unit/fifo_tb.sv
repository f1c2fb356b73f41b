`timescale 1ns/1ps

module fifo_tb;

  localparam int WIDTH = 48;
  localparam int WRITES = 6000;

  logic              write_clk = 1'b0;
  logic              read_clk = 1'b0;
  logic              write_pin_n = 1'b0;
  logic              read_pin_n = 1'b0;
  logic              write_rst_n;
  logic              read_rst_n;
  logic              write_enable = 1'b0;
  logic [WIDTH-1:0]  write_data = '0;
  logic              write_full;
  logic [4:0]        write_fill;
  logic              write_open;
  logic              read_enable = 1'b0;
  logic              read_valid;
  logic [WIDTH-1:0]  read_data;
  logic              read_open;

  real               write_half;
  real               read_half;
  int                errors = 0;
  int                accepted = 0;
  int                delivered = 0;
  int                write_epoch = 0;
  int                write_serial = 0;
  int                read_epoch = -1;
  int                read_serial = 0;
  bit                read_restart = 1'b0;
  int                write_chance = 70;
  int                read_chance = 70;
  int                resets = 0;
  bit                writing = 1'b1;

  // both domains through their own reset synchronizers, as in the core
  reset_sync u_write_reset (.clk(write_clk), .rst_n(write_pin_n), .test_mode(1'b0), .rst_n_sync(write_rst_n));
  reset_sync u_read_reset (.clk(read_clk), .rst_n(read_pin_n), .test_mode(1'b0), .rst_n_sync(read_rst_n));

  async_fifo #(.WIDTH(WIDTH)) dut (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_full   (write_full),
    .write_fill   (write_fill),
    .write_open   (write_open),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_enable  (read_enable),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_open    (read_open)
  );

  function automatic logic [15:0] check_word(int epoch, int serial);
    return 16'((epoch * 40503) ^ (serial * 2654435761) ^ (serial >> 7));
  endfunction

  // clocks at a random ratio around link and core rates
  initial begin
    write_half = 4.0 + ($urandom % 1000) / 1000.0;
    read_half = 4.237 + ($urandom % 1000) / 1000.0;
    $display("fifo_tb: write period %0.3f ns, read period %0.3f ns", 2 * write_half, 2 * read_half);
    #($urandom % 7);
    forever #(write_half) write_clk = ~write_clk;
  end

  initial begin
    #1;
    #($urandom % 9);
    forever #(read_half) read_clk = ~read_clk;
  end

  // writer, one epoch of serial numbers between two blocks
  always @(posedge write_clk) begin
    if (!write_rst_n || !write_open) begin
      if (write_serial != 0) begin
        write_epoch = write_epoch + 1;
        write_serial = 0;
      end
    end else if (write_enable && !write_full) begin
      accepted = accepted + 1;
      write_serial = write_serial + 1;
    end
    if (write_rst_n && write_fill > 5'd16) begin
      $display("BENCH FAIL: fill %0d above the depth", write_fill);
      errors = errors + 1;
    end
    #0.1;
    write_enable = writing && (($urandom % 100) < write_chance);
    write_data = {8'(write_epoch), 24'(write_serial), check_word(write_epoch, write_serial)};
  end

  // reader
  always @(posedge read_clk) begin
    if (!read_rst_n || !read_open) begin
      read_restart = 1'b1;
    end else if (read_enable && read_valid) begin
      delivered = delivered + 1;
      if (read_data[15:0] != check_word(int'(read_data[47:40]), int'(read_data[39:16]))) begin
        $display("BENCH FAIL: corrupt word %h", read_data);
        errors = errors + 1;
      end else if (read_restart) begin
        if (int'(read_data[47:40]) <= read_epoch || read_data[39:16] != 24'd0) begin
          $display("BENCH FAIL: stale word %h after a reset (epoch %0d)", read_data, read_epoch);
          errors = errors + 1;
        end
        read_epoch = int'(read_data[47:40]);
        read_serial = 1;
        read_restart = 1'b0;
      end else if (int'(read_data[47:40]) != read_epoch || int'(read_data[39:16]) != read_serial) begin
        $display("BENCH FAIL: word %h, expected epoch %0d serial %0d at %0t", read_data, read_epoch, read_serial, $time);
        errors = errors + 1;
        read_epoch = int'(read_data[47:40]);
        read_serial = int'(read_data[39:16]) + 1;
      end else begin
        read_serial = read_serial + 1;
      end
    end
    #0.1;
    read_enable = ($urandom % 100) < read_chance;
  end

  // resets of one side while the other runs
  task automatic pulse_reset(bit write_side);
    int length;
    length = 500 + $urandom % 300;
    if (write_side) begin
      write_pin_n = 1'b0;
      #(length);
      write_pin_n = 1'b1;
    end else begin
      read_pin_n = 1'b0;
      #(length);
      read_pin_n = 1'b1;
    end
    resets++;
    $display("fifo_tb: %s reset released at %0t", write_side ? "write" : "read", $time);
  endtask

  initial begin
    #600;
    write_pin_n = 1'b1;
    #($urandom % 20);
    read_pin_n = 1'b1;

    // free running, then a slow reader, then a slow writer
    #20000;
    read_chance = 15;
    #20000;
    read_chance = 90;
    write_chance = 20;
    #20000;
    write_chance = 70;
    read_chance = 70;

    // resets at random moments
    repeat (12) begin
      #(2000 + $urandom % 3000);
      pulse_reset($urandom % 2);
    end
    #(3000);
    write_pin_n = 1'b0;
    read_pin_n = 1'b0;
    #(520);
    read_pin_n = 1'b1;
    write_pin_n = 1'b1;
    resets++;
    #20000;

    // drain
    writing = 1'b0;
    read_chance = 100;
    #2000;
    if (read_valid) begin
      $display("BENCH FAIL: FIFO not empty after the drain");
      errors++;
    end
    if (write_epoch != read_epoch || write_serial != read_serial) begin
      $display("BENCH FAIL: written up to %0d.%0d, read up to %0d.%0d", write_epoch, write_serial, read_epoch, read_serial);
      errors++;
    end
    $display("fifo_tb: %0d words accepted, %0d delivered, %0d resets", accepted, delivered, resets);
    if (delivered < 1000) begin
      $display("BENCH FAIL: too few words delivered");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
