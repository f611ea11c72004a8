module lzd_slice_control
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [39:0] cmd_src_addr,
  input  logic [16:0] cmd_src_len,
  input  logic [16:0] cmd_dst_len,

  output logic        done_valid,
  input  logic        done_ready,
  output logic [3:0]  done_status,
  output logic [16:0] done_bytes,

  input  logic        owed_idle,
  input  logic        read_error,
  output logic        chunk_start,
  output logic [39:0] chunk_base,
  output logic [16:0] chunk_length,
  output logic [16:0] chunk_capacity,
  output logic        chunk_stop,
  output logic        abort,
  output logic        halt,

  input  logic        unit_error,
  input  logic [3:0]  unit_status,
  input  logic        finished,
  input  logic [16:0] bytes_out
);

  // cycles from abort until the copy engine's byte count has settled
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } phase_t;

  phase_t      phase;
  logic        accepted;
  logic [2:0]  drain_count;
  logic [3:0]  status;
  logic        cmd_clk;
  logic        done_clk;
  logic        done_load;
  logic [16:0] done_bytes_next;

  // command port: the fields load while ready is high and are used only after a transfer
  lzd_clock_gate u_cmd_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cmd_ready),
    .scan_en(scan_en),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    chunk_base <= cmd_src_addr;
    chunk_length <= cmd_src_len;
    chunk_capacity <= cmd_dst_len;
  end

  assign done_load = ((phase == RUN) & finished & ~chunk_start) | ((phase == DRAIN) & (drain_count == 3'd0));
  assign done_bytes_next = bytes_out;

  lzd_clock_gate u_done_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(done_load),
    .scan_en(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_bytes <= done_bytes_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      cmd_ready <= 1'b0;
      accepted <= 1'b0;
      done_valid <= 1'b0;
      done_status <= STATUS_OK;
      chunk_start <= 1'b0;
      chunk_stop <= 1'b0;
      abort <= 1'b0;
      halt <= 1'b0;
      drain_count <= 3'd0;
      status <= STATUS_OK;
    end else begin
      accepted <= cmd_valid & cmd_ready;
      chunk_start <= 1'b0;
      chunk_stop <= 1'b0;
      abort <= 1'b0;
      cmd_ready <= (phase == IDLE) & owed_idle & ~accepted & ~(cmd_valid & cmd_ready);

      case (phase)
        IDLE: begin
          if (accepted) begin
            phase <= RUN;
            chunk_start <= 1'b1;
            halt <= 1'b0;
          end
        end

        // the cycle of chunk_start still shows the last chunk's finished and read_error
        RUN: begin
          if (!chunk_start) begin
            if (read_error || unit_error) begin
              status <= read_error ? STATUS_READ_ERROR : unit_status;
              chunk_stop <= 1'b1;
              abort <= 1'b1;
              halt <= 1'b1;
              drain_count <= DRAIN_CYCLES;
              phase <= DRAIN;
            end else if (finished) begin
              chunk_stop <= 1'b1;
              halt <= 1'b1;
              done_valid <= 1'b1;
              done_status <= STATUS_OK;
              phase <= DONE;
            end
          end
        end

        DRAIN: begin
          if (read_error) begin
            status <= STATUS_READ_ERROR;
          end
          if (drain_count == 3'd0) begin
            done_valid <= 1'b1;
            done_status <= read_error ? STATUS_READ_ERROR : status;
            phase <= DONE;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end

        DONE: begin
          if (done_ready) begin
            done_valid <= 1'b0;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
