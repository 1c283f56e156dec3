`timescale 1ns/1ps

module solver_tb #(parameter int LANES = 7);

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cir_start = 1'b0;
  logic        tap_valid = 1'b0;
  logic [15:0] tap_data = '0;
  logic        cir_end = 1'b0;
  logic        cir_ok = 1'b0;
  logic [15:0] cir_noise = '0;
  logic [9:0]  cir_taps = '0;
  logic [6:0]  cir_nf = '0;
  logic [8:0]  cir_nb = '0;
  logic [6:0]  cir_delay = '0;
  logic [7:0]  cir_load = '0;
  logic        drain_valid;
  logic        drain_ready = 1'b1;
  logic [15:0] drain_data;
  logic        drain_sop;
  logic        drain_eop;
  logic        drain_skip;
  logic        st_cir_drop;
  logic        st_pivot_floor;
  logic        st_overflow;
  logic [15:0] perf_solve_cycles;
  logic [15:0] perf_build_cycles;
  logic        abort = 1'b0;
  logic        idle;
  logic [10:0] bist_done;
  logic [10:0] bist_fail;

  always #4.2235 clk = !clk;

  dfe_solver #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .cir_start        (cir_start),
    .tap_valid        (tap_valid),
    .tap_data         (tap_data),
    .cir_end          (cir_end),
    .cir_ok           (cir_ok),
    .cir_noise        (cir_noise),
    .cir_taps         (cir_taps),
    .cir_nf           (cir_nf),
    .cir_nb           (cir_nb),
    .cir_delay        (cir_delay),
    .cir_load         (cir_load),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_data       (drain_data),
    .drain_sop        (drain_sop),
    .drain_eop        (drain_eop),
    .drain_skip       (drain_skip),
    .st_cir_drop      (st_cir_drop),
    .st_pivot_floor   (st_pivot_floor),
    .st_overflow      (st_overflow),
    .perf_solve_cycles(perf_solve_cycles),
    .perf_build_cycles(perf_build_cycles),
    .abort            (abort),
    .idle             (idle),
    .bist_mode        (11'd0),
    .bist_start       (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // cases: +case=FILE, up to four back to back with +gap=CYCLES between ends
  localparam int WORDS = 1032;
  logic [15:0] vec [4][WORDS];
  logic [15:0] load [WORDS];
  string       name [4];
  int          cases = 0;
  int          gap = 40000;
  int          stall = 0;
  int          errors = 0;
  int          seen_status [4];

  initial begin
    string file;
    string key;
    for (int n = 0; n < 4; n++) begin
      key = (n == 0) ? "case=%s" : $sformatf("case%0d=%%s", n + 1);
      if ($value$plusargs(key, file)) begin
        $readmemh(file, load);
        for (int w = 0; w < WORDS; w++) begin
          vec[n][w] = load[w];
        end
        name[n] = file;
        cases = n + 1;
      end
    end
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("stall=%d", stall));
    if (cases == 0) begin
      $display("no +case given");
      $finish;
    end
  end

  // Inputs change 1 ns after the edge. The buffers take some of them on gated clocks, and the
  // simulator may order a write made at the edge ahead of those registers.
  task automatic send(input int n);
    @(posedge clk) #1;
    cir_start <= 1'b1;
    @(posedge clk) #1;
    cir_start <= 1'b0;
    for (int k = 0; k < int'(vec[n][5]); k++) begin
      tap_valid <= 1'b1;
      tap_data <= vec[n][8 + k];
      @(posedge clk) #1;
    end
    tap_valid <= 1'b0;
    cir_end <= 1'b1;
    cir_ok <= 1'b1;
    cir_nf <= 7'(vec[n][0]);
    cir_nb <= 9'(vec[n][1]);
    cir_delay <= 7'(vec[n][2]);
    cir_load <= 8'(vec[n][3]);
    cir_noise <= vec[n][4];
    cir_taps <= 10'(vec[n][5]);
    @(posedge clk) #1;
    cir_end <= 1'b0;
    cir_ok <= 1'b0;
  endtask

  // rst_n high at the start and low at 1 ns, as a board's power-on reset, so that every
  // asynchronous reset sees a falling edge
  initial begin
    #1 rst_n = 1'b0;
  end

  // stimulus
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    for (int n = 0; n < cases; n++) begin
      send(n);
      if (n + 1 < cases) begin
        repeat (gap - int'(vec[n + 1][5]) - 2) @(posedge clk);
      end
    end
  end

  // drain: compare every packet with its case; a case with overflow leaves a skip marker
  int packet = 0;
  int word = 0;
  int status_now = 0;

  always @(posedge clk) begin
    if (stall != 0) begin
      drain_ready <= ($urandom % 100) >= stall;
    end
    if (st_pivot_floor) begin
      status_now = status_now | 16;
    end
    if (st_overflow) begin
      status_now = status_now | 32;
    end
    if (drain_valid && drain_ready && packet < cases) begin
      int expected_len;
      bit withheld;
      expected_len = int'(vec[packet][0]) + int'(vec[packet][1]);
      withheld = (int'(vec[packet][6]) & 32) != 0;
      if (drain_skip != withheld) begin
        $display("ERROR %s: word %0d skip marker %0d, expected %0d", name[packet], word, drain_skip, withheld);
        errors++;
      end
      if (withheld) begin
        if (!drain_sop || !drain_eop) begin
          $display("ERROR %s: skip marker sop %0d eop %0d", name[packet], drain_sop, drain_eop);
          errors++;
        end
      end else if (drain_sop != (word == 0) || drain_eop != (word == expected_len - 1)) begin
        $display("ERROR %s: word %0d sop %0d eop %0d", name[packet], word, drain_sop, drain_eop);
        errors++;
      end
      if (!withheld && drain_data !== vec[packet][520 + word]) begin
        if (errors < 20) begin
          $display("ERROR %s: word %0d got %04x expected %04x", name[packet], word, drain_data, vec[packet][520 + word]);
        end
        errors++;
      end
      word++;
      if (drain_eop) begin
        repeat (1) @(negedge clk);
        if (status_now != int'(vec[packet][6])) begin
          $display("ERROR %s: status %02x expected %02x", name[packet], status_now, vec[packet][6]);
          errors++;
        end
        $display("case %s solve_cycles %0d build_cycles %0d status %02x", name[packet],
                 perf_solve_cycles, perf_build_cycles, status_now);
        status_now = 0;
        word = 0;
        packet++;
        if (packet == cases) begin
          repeat (50) @(posedge clk);
          if (!idle) begin
            $display("ERROR solver not idle after the last packet");
            errors++;
          end
          if (errors == 0) begin
            $display("SOLVER PASS");
          end else begin
            $display("SOLVER FAIL %0d errors", errors);
          end
          $finish;
        end
      end
    end
  end

  initial begin
    #5ms;
    $display("SOLVER FAIL watchdog, %0d packets drained", packet);
    $finish;
  end

endmodule
