// =============================================================================
// fecd_slice_control.sv: slice start, step count and block roles
// =============================================================================

module fecd_slice_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            row_valid,
  input  logic            row_start,
  output logic            step,
  output logic            restart,
  output logic [5:0]      step_word,
  output logic            last_word,
  output logic [5:0]      loading,
  output logic            drain_loaded,
  output logic [2:0]      pair_valid,
  output logic [4:0][2:0] role_block,
  output logic            ev_restart
);

  logic       started;
  logic [5:1] loaded;
  logic       started_next;
  logic [5:0] word_next;
  logic       restart_next;

  // Step and start are decoded from the port row, one cycle ahead, so that
  // the widely used step and restart leave flip-flops. Between steps
  // step_word holds the word of the next step.
  assign started_next = started | step;
  assign word_next = step_word + 6'(step);
  assign restart_next = row_valid & row_start & (!started_next | (word_next != 6'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      restart <= 1'b0;
      step_word <= 6'd0;
    end else begin
      step <= row_valid & (started_next | row_start);
      restart <= restart_next;
      step_word <= restart_next ? 6'd0 : word_next;
    end
  end

  assign last_word = step_word == 6'd63;

  // Loaded flags fill from the newest role, so a pair is valid when its older block is loaded
  assign drain_loaded = loaded[5];
  assign pair_valid[0] = loaded[4] & !restart;
  assign pair_valid[1] = loaded[3] & !restart;
  assign pair_valid[2] = loaded[2] & !restart;

  // Block of each window and drain role
  always_comb begin
    for (int role = 1; role <= 5; role++) begin
      role_block[role-1] = 3'd0;
      for (int block = 0; block < 6; block++) begin
        role_block[role-1] |= {3{loading[block]}} & 3'((block + 6 - role) % 6);
      end
    end
  end

  // Step count, period rotation and loaded flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      loading <= 6'b000001;
      loaded <= 5'd0;
      ev_restart <= 1'b0;
    end else begin
      ev_restart <= restart & started;
      if (step) begin
        started <= 1'b1;
        if (restart) begin
          loaded <= 5'd0;
        end else if (last_word) begin
          loaded <= {loaded[4:1], 1'b1};
          loading <= {loading[4:0], loading[5]};
        end
      end
    end
  end

endmodule
