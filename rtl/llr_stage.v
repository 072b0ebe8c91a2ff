// List and LLR stage

module llr_stage (
  input             clk,
  input             rst,
  input             scan_en,

  // window entry: tag and scale into its final-state register
  input             open_valid,
  input  [3:0]      open_index,
  input  [12:0]     open_tag,
  input  [7:0]      open_scale,

  // level 31 done: final survivors into the same register
  input             finish_valid,
  input  [3:0]      finish_index,
  input  [3:1]      finish_survivors,
  input  [15:0]     finish_metric_1,
  input  [15:0]     finish_metric_2,
  input  [15:0]     finish_metric_3,

  // survivor memory
  output            read_enable,
  output [6:0]      read_address,
  input  [63:0]     read_data,

  // finished beats
  output reg        beat_valid,
  output reg [63:0] beat_data,
  input             beat_ready,

  // final-state register and survivor region of the traced window are free
  output            release_valid
);

  // Clamp the final metrics at 2,048, which scales to the clip value at any
  // nonzero scale
  function [11:0] clamp;
    input [15:0] metric;
    begin
      clamp = (metric[15:11] != 5'd0) ? 12'h800 : {1'b0, metric[10:0]};
    end
  endfunction

  // ---------------------------------------------------------------------
  // Final-state registers
  // ---------------------------------------------------------------------

  wire [9*13-1:0] final_tags;
  wire [9*8-1:0]  final_scales;
  wire [9*36-1:0] final_metrics;
  wire [9*3-1:0]  final_survivors;

  wire [35:0] clamped = {clamp(finish_metric_3), clamp(finish_metric_2), clamp(finish_metric_1)};

  genvar k;
  generate
    for (k = 0; k < 9; k = k + 1) begin : g_final
      localparam [3:0] INDEX = k;

      wire       open_clock;
      wire       finish_clock;
      reg [12:0] tag;
      reg [7:0]  scale;
      reg [35:0] metrics;
      reg [3:1]  survivors;

      clock_gate u_open_gate (
        .clk         (clk),
        .enable      (open_valid & (open_index == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (open_clock)
      );

      always @(posedge open_clock) begin
        tag <= open_tag;
        scale <= open_scale;
      end

      clock_gate u_finish_gate (
        .clk         (clk),
        .enable      (finish_valid & (finish_index == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (finish_clock)
      );

      always @(posedge finish_clock) begin
        metrics <= clamped;
        survivors <= finish_survivors;
      end

      assign final_tags[13*k +: 13] = tag;
      assign final_scales[8*k +: 8] = scale;
      assign final_metrics[36*k +: 36] = metrics;
      assign final_survivors[3*k +: 3] = survivors;
    end
  endgenerate

  // ---------------------------------------------------------------------
  // Window sequence: scale the metrics in four cycles, then trace words 7
  // down to 1
  // ---------------------------------------------------------------------

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] SCALE = 2'd1;
  localparam [1:0] TRACE = 2'd2;
  localparam [1:0] FINAL = 2'd3;

  reg [1:0] phase;
  reg [3:0] waiting;
  reg [3:0] current;
  reg [1:0] step;
  reg [2:0] word;
  reg       data_valid;
  reg [2:0] data_word;
  reg [1:0] fifo_count;

  wire start = ((phase == IDLE) | (phase == FINAL)) & (waiting != 4'd0);
  wire push = data_valid & (data_word != 3'd7);
  wire pop = beat_valid & beat_ready;

  // Issue a word only when its beat will find room, counting the beat
  // formed in this cycle. Word 7 gives no beat.
  wire room = (fifo_count == 2'd0) | ((fifo_count == 2'd1) & ~push);
  wire issue = (phase == TRACE) & ((word == 3'd7) | room);

  assign read_enable = issue;
  assign read_address = {current, word};
  assign release_valid = phase == FINAL;

  wire waiting_clock;
  wire current_clock;

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (rst | finish_valid | start),
    .test_enable (scan_en),
    .gated_clk   (waiting_clock)
  );

  always @(posedge waiting_clock) begin
    if (rst) begin
      waiting <= 4'd0;
    end
    else begin
      waiting <= waiting + {3'd0, finish_valid} - {3'd0, start};
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (rst | release_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always @(posedge current_clock) begin
    if (rst) begin
      current <= 4'd0;
    end
    else begin
      current <= (current == 4'd8) ? 4'd0 : current + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      step <= 2'd0;
      word <= 3'd7;
      data_valid <= 1'b0;
      data_word <= 3'd7;
    end
    else begin
      data_valid <= issue;
      if (issue) begin
        data_word <= word;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SCALE;
            step <= 2'd0;
          end
        end
        SCALE: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            phase <= TRACE;
            word <= 3'd7;
          end
        end
        TRACE: begin
          if (issue) begin
            word <= word - 3'd1;
            if (word == 3'd1) begin
              phase <= FINAL;
            end
          end
        end
        default: begin
          phase <= start ? SCALE : IDLE;
          step <= 2'd0;
        end
      endcase
    end
  end

  // Read the final-state register of the traced window
  wire [8:0]  selected = 9'd1 << current;
  reg  [12:0] window_tag;
  reg  [7:0]  window_scale;
  reg  [35:0] window_metrics;
  reg  [3:1]  window_survivors;
  integer     index;

  always @(*) begin
    window_tag = 13'd0;
    window_scale = 8'd0;
    window_metrics = 36'd0;
    window_survivors = 3'd0;
    for (index = 0; index < 9; index = index + 1) begin
      window_tag = window_tag | ({13{selected[index]}} & final_tags[13*index +: 13]);
      window_scale = window_scale | ({8{selected[index]}} & final_scales[8*index +: 8]);
      window_metrics = window_metrics | ({36{selected[index]}} & final_metrics[36*index +: 36]);
      window_survivors = window_survivors | ({3{selected[index]}} & final_survivors[3*index +: 3]);
    end
  end

  // ---------------------------------------------------------------------
  // Scale the three metrics, two scale bits a cycle from the top. The sums
  // saturate at 2,048, which leaves every result below the clip unchanged.
  // ---------------------------------------------------------------------

  wire       scale_clock;
  reg [11:0] scaled_1;
  reg [11:0] scaled_2;
  reg [11:0] scaled_3;

  wire [1:0] scale_bits = window_scale[{~step, 1'b0} +: 2];

  function [11:0] accumulate;
    input [11:0] sum;
    input [11:0] metric;
    input [1:0]  bits;
    reg   [13:0] next;
    begin
      next = {sum, 2'b00} + (bits[1] ? {1'b0, metric, 1'b0} : 14'd0) + (bits[0] ? {2'b00, metric} : 14'd0);
      accumulate = (next >= 14'd2048) ? 12'h800 : next[11:0];
    end
  endfunction

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (start | (phase == SCALE)),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always @(posedge scale_clock) begin
    if (start) begin
      scaled_1 <= 12'd0;
      scaled_2 <= 12'd0;
      scaled_3 <= 12'd0;
    end
    else begin
      scaled_1 <= accumulate(scaled_1, window_metrics[11:0], scale_bits);
      scaled_2 <= accumulate(scaled_2, window_metrics[23:12], scale_bits);
      scaled_3 <= accumulate(scaled_3, window_metrics[35:24], scale_bits);
    end
  end

  wire [4:0] magnitude_1 = scaled_1[11] ? 5'd31 : scaled_1[10:6];
  wire [4:0] magnitude_2 = scaled_2[11] ? 5'd31 : scaled_2[10:6];
  wire [4:0] magnitude_3 = scaled_3[11] ? 5'd31 : scaled_3[10:6];

  // ---------------------------------------------------------------------
  // Trace the four paths through the word, level 3 of the word first
  // ---------------------------------------------------------------------

  reg [7:0]  pointer;
  reg [31:0] traced;
  reg [7:0]  next_pointer;
  reg [1:0]  follow;
  reg [3:0]  entry;
  integer    path;
  integer    level;

  always @(*) begin
    traced = 32'd0;
    next_pointer = 8'd0;
    for (path = 0; path < 4; path = path + 1) begin
      follow = pointer[2*path +: 2];
      for (level = 3; level >= 0; level = level - 1) begin
        entry = read_data[16*level + 4*follow +: 4];
        traced[8*level + 2*path +: 2] = entry[1:0];
        follow = entry[3:2];
      end
      next_pointer[2*path +: 2] = follow;
    end
  end

  // Keep the lower two levels of the word for the next beat
  wire       path_clock;
  reg [15:0] lower_levels;

  clock_gate u_path_gate (
    .clk         (clk),
    .enable      (start | data_valid),
    .test_enable (scan_en),
    .gated_clk   (path_clock)
  );

  always @(posedge path_clock) begin
    pointer <= start ? 8'b11_10_01_00 : next_pointer;
    lower_levels <= traced[15:0];
  end

  // ---------------------------------------------------------------------
  // LLRs: the scaled metric of the best path that disagrees with path 0,
  // signed by path 0's bit. Survivors are in metric order, so the first
  // disagreeing valid path is the best one.
  // ---------------------------------------------------------------------

  function [5:0] llr;
    input [7:0]  codes;
    input        second;
    input [3:1]  valid;
    input [14:0] magnitudes;
    reg   [3:0]  bits;
    reg   [4:0]  magnitude;
    integer      p;
    begin
      for (p = 0; p < 4; p = p + 1) begin
        bits[p] = second ? codes[2*p+1] ^ codes[2*p] : codes[2*p+1];
      end
      if (valid[1] & (bits[1] != bits[0])) begin
        magnitude = magnitudes[4:0];
      end
      else if (valid[2] & (bits[2] != bits[0])) begin
        magnitude = magnitudes[9:5];
      end
      else if (valid[3] & (bits[3] != bits[0])) begin
        magnitude = magnitudes[14:10];
      end
      else begin
        magnitude = 5'd31;
      end
      llr = bits[0] ? 6'd0 - {1'b0, magnitude} : {1'b0, magnitude};
    end
  endfunction

  // Beat k holds levels 4k+6 to 4k+9: the upper two levels of word k+1 and
  // the lower two of word k+2
  wire [31:0] beat_levels = {lower_levels, traced[31:16]};
  wire [14:0] magnitudes = {magnitude_3, magnitude_2, magnitude_1};
  wire [2:0]  beat_index = data_word - 3'd1;
  reg  [47:0] beat_llrs;
  integer     position;

  always @(*) begin
    for (position = 0; position < 4; position = position + 1) begin
      beat_llrs[12*position +: 6] = llr(beat_levels[8*position +: 8], 1'b0, window_survivors, magnitudes);
      beat_llrs[12*position+6 +: 6] = llr(beat_levels[8*position +: 8], 1'b1, window_survivors, magnitudes);
    end
  end

  wire [63:0] new_beat = {window_tag, beat_index, beat_llrs};

  // ---------------------------------------------------------------------
  // Two finished beats: the output register and one behind it
  // ---------------------------------------------------------------------

  wire [1:0] fifo_next = fifo_count + {1'b0, push} - {1'b0, pop};
  wire       load_head = (push & ((fifo_count == 2'd0) | ((fifo_count == 2'd1) & pop))) | (pop & (fifo_count == 2'd2));
  wire       load_spare = push & (fifo_count == 2'd1) & ~pop;

  always @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      beat_valid <= 1'b0;
    end
    else begin
      fifo_count <= fifo_next;
      beat_valid <= fifo_next != 2'd0;
    end
  end

  wire       head_clock;
  wire       spare_clock;
  reg [63:0] spare_beat;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always @(posedge head_clock) begin
    beat_data <= (fifo_count == 2'd2) ? spare_beat : new_beat;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always @(posedge spare_clock) begin
    spare_beat <= new_beat;
  end

endmodule
