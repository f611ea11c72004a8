module lzd_literal_unit
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        halt,
  input  logic        decode_start,
  input  logic        stored_start,
  input  logic [16:0] lit_total,
  input  logic [16:0] raw_size,

  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,

  input  logic [63:0] window [LIT_DECODERS],
  input  logic [6:0]  avail [LIT_DECODERS],
  input  logic        final_bits [LIT_DECODERS],
  output logic [6:0]  consume [LIT_DECODERS],

  output logic        lit_valid,
  input  logic        lit_ready,
  output logic [3:0]  lit_count,
  output logic [63:0] lit_data,

  output logic        overrun
);

  localparam logic [16:0] DECODERS = 17'(LIT_DECODERS);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    FIRST,
    RUN,
    STORED
  } phase_t;

  phase_t      phase;
  logic [16:0] remaining;
  logic        output_free;

  // lockstep decoders
  logic [LIT_DECODERS-1:0] active;
  logic [LIT_DECODERS-1:0] init_ready;
  logic [LIT_DECODERS-1:0] init_short;
  logic [LIT_DECODERS-1:0] step_ready;
  logic [LIT_DECODERS-1:0] step_short;
  logic [7:0]              literal [LIT_DECODERS];
  logic [6:0]              decoder_consume [LIT_DECODERS];
  logic                    all_init_ready;
  logic                    any_init_short;
  logic                    all_step_ready;
  logic                    any_step_short;
  logic                    init_take;
  logic                    first_read;
  logic                    step;
  logic                    reading;
  logic [16:0]             emitted;

  // stored bytes
  logic [3:0]  stored_wanted;
  logic [3:0]  stored_bytes;
  logic        stored_go;
  logic        stored_short;

  logic        load_data;
  logic [63:0] next_data;
  logic        data_clk;

  assign output_free = ~lit_valid | lit_ready;

  always_comb begin
    for (int d = 0; d < LIT_DECODERS; d++) begin
      active[d] = remaining > 17'(d);
    end
  end

  assign all_init_ready = &(init_ready | ~active);
  assign any_init_short = |(init_short & active);
  assign all_step_ready = &(step_ready | ~active);
  assign any_step_short = |(step_short & active);

  assign init_take = (phase == INIT) & ~halt & all_init_ready;
  assign first_read = (phase == FIRST) & ~halt;
  assign reading = (phase == RUN) & ~halt;
  assign step = reading & output_free & all_step_ready;
  assign emitted = (remaining > DECODERS) ? DECODERS : remaining;

  for (genvar d = 0; d < LIT_DECODERS; d++) begin : g_decoder
    lzd_tans_decoder u_decoder (
      .clk(clk),
      .rst_n(rst_n),
      .table_write(table_write),
      .table_address(table_address),
      .table_data(table_data),
      .clear(clear),
      .init_take(init_take & active[d]),
      .first_read(first_read & active[d]),
      .reading(reading & active[d]),
      .step(step & active[d]),
      .window(window[d]),
      .avail(avail[d]),
      .final_bits(final_bits[d]),
      .consume(decoder_consume[d]),
      .init_ready(init_ready[d]),
      .init_short(init_short[d]),
      .step_ready(step_ready[d]),
      .step_short(step_short[d]),
      .literal(literal[d])
    );
  end

  // stored chunk: whole bytes of stream 3, up to 8 a cycle
  always_comb begin
    stored_wanted = (remaining > 17'd8) ? 4'd8 : remaining[3:0];
    stored_bytes = (avail[0][6:3] < stored_wanted) ? avail[0][6:3] : stored_wanted;
  end

  assign stored_go = (phase == STORED) & ~halt & output_free & (stored_bytes != 4'd0);
  assign stored_short = (phase == STORED) & ~halt & final_bits[0] & (stored_bytes == 4'd0);

  always_comb begin
    for (int d = 0; d < LIT_DECODERS; d++) begin
      consume[d] = decoder_consume[d];
    end
    if (phase == STORED) begin
      consume[0] = stored_go ? {stored_bytes, 3'd0} : 7'd0;
    end
  end

  // literal port register
  always_comb begin
    next_data = '0;
    if (phase == STORED) begin
      next_data = window[0];
    end else begin
      for (int d = 0; d < LIT_DECODERS; d++) begin
        next_data[8*d +: 8] = literal[d];
      end
    end
  end

  assign load_data = step | stored_go;

  lzd_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_data),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    lit_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      remaining <= 17'd0;
      lit_valid <= 1'b0;
      lit_count <= 4'd0;
      overrun <= 1'b0;
    end else begin
      if (clear) begin
        phase <= IDLE;
        remaining <= 17'd0;
        lit_valid <= 1'b0;
        overrun <= 1'b0;
      end else if (halt) begin
        phase <= IDLE;
        lit_valid <= 1'b0;
      end else begin
        if (load_data) begin
          lit_valid <= 1'b1;
          lit_count <= stored_go ? stored_bytes : emitted[3:0];
        end else if (lit_ready) begin
          lit_valid <= 1'b0;
        end

        case (phase)
          IDLE: begin
            if (decode_start && lit_total != 17'd0) begin
              phase <= INIT;
              remaining <= lit_total;
            end else if (stored_start) begin
              phase <= STORED;
              remaining <= raw_size;
            end
          end
          INIT: begin
            if (any_init_short) begin
              overrun <= 1'b1;
              phase <= IDLE;
            end else if (init_take) begin
              phase <= FIRST;
            end
          end
          FIRST: begin
            phase <= RUN;
          end
          RUN: begin
            if (any_step_short) begin
              overrun <= 1'b1;
              phase <= IDLE;
            end else if (step) begin
              remaining <= remaining - emitted;
              if (remaining == emitted) begin
                phase <= IDLE;
              end
            end
          end
          STORED: begin
            if (stored_short) begin
              overrun <= 1'b1;
              phase <= IDLE;
            end else if (stored_go) begin
              remaining <= remaining - {13'd0, stored_bytes};
              if (remaining == {13'd0, stored_bytes}) begin
                phase <= IDLE;
              end
            end
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
