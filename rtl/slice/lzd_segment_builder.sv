module lzd_segment_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         step_valid,
  input  logic         step_nonzero,
  input  logic         same_segment,
  input  logic [63:0]  high_select,
  input  logic [63:0]  low_select,
  input  logic [15:0]  keep_mask,
  input  logic [15:0]  literal_mask,
  input  logic [15:0]  match_mask,
  input  logic [79:0]  source_index,
  input  logic [127:0] literal_data,
  input  logic [127:0] history_low,
  input  logic [127:0] history_high,
  output logic [127:0] segment,
  output logic [127:0] previous,
  output logic [127:0] previous_2,
  output logic [127:0] segment_next
);

  logic [127:0] source_low;
  logic [127:0] source_high;
  logic [255:0] source;
  logic [127:0] match_data;
  logic segment_load;
  logic shift_load;
  logic segment_clock;
  logic shift_clock;

  // source words, one-hot per byte: high {history, previous, literal, segment},
  // low {history, previous_2, previous, segment}
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      source_high[8 * j +: 8] = ({8{high_select[4 * j]}} & segment[8 * j +: 8])
                              | ({8{high_select[4 * j + 1]}} & literal_data[8 * j +: 8])
                              | ({8{high_select[4 * j + 2]}} & previous[8 * j +: 8])
                              | ({8{high_select[4 * j + 3]}} & history_high[8 * j +: 8]);
      source_low[8 * j +: 8] = ({8{low_select[4 * j]}} & segment[8 * j +: 8])
                             | ({8{low_select[4 * j + 1]}} & previous[8 * j +: 8])
                             | ({8{low_select[4 * j + 2]}} & previous_2[8 * j +: 8])
                             | ({8{low_select[4 * j + 3]}} & history_low[8 * j +: 8]);
    end
  end

  assign source = {source_high, source_low};

  // byte select and merge
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      match_data[8 * j +: 8] = source[8 * source_index[5 * j +: 5] +: 8];
      segment_next[8 * j +: 8] = ({8{keep_mask[j]}} & segment[8 * j +: 8])
                               | ({8{literal_mask[j]}} & literal_data[8 * j +: 8])
                               | ({8{match_mask[j]}} & match_data[8 * j +: 8]);
    end
  end

  // segment registers
  assign segment_load = step_valid & step_nonzero;
  assign shift_load = segment_load & !same_segment;

  lzd_clock_gate u_segment_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(segment_load),
    .scan_en(scan_en),
    .gated_clk(segment_clock)
  );

  lzd_clock_gate u_shift_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(shift_load),
    .scan_en(scan_en),
    .gated_clk(shift_clock)
  );

  always_ff @(posedge segment_clock) begin
    segment <= segment_next;
  end

  always_ff @(posedge shift_clock) begin
    previous <= segment;
    previous_2 <= previous;
  end

endmodule
