// Configuration registers of one stage, written from the configuration bus.
// Geometry fields are stored after their adjustment rules. Each table word has its own clock gate, opened by a
// write to that word or by reset, so the table registers need no hold multiplexers.
module scl_stage_config #(
  parameter int STAGE = 0,
  parameter int MAX_WIDTH = 2560,
  parameter int H_TAPS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   cfg_write,
  input  logic [1:0]             cfg_stage,
  input  logic [6:0]             cfg_index,
  input  logic [19:0]            cfg_data,

  output logic [11:0]            out_width,
  output logic [11:0]            out_height,
  output logic [17:0]            h_step,
  output logic [17:0]            v_step,
  output logic [17:0]            h_phase_luma,
  output logic [17:0]            h_phase_chroma,
  output logic [17:0]            v_phase_luma,
  output logic [17:0]            v_phase_chroma,
  output logic [8*H_TAPS*10-1:0] h_table,
  output logic [8*4*10-1:0]      v_table
);

  localparam int H_WORDS = 4 * H_TAPS;
  localparam int V_WORDS = 16;
  localparam int H_FIRST = 9;
  localparam int V_FIRST = H_FIRST + H_WORDS;
  localparam logic [11:0] WIDTH_LIMIT = 12'(MAX_WIDTH);
  localparam logic [17:0] STEP_ONE = 18'h10000;

  // Bus entry register

  logic        bus_write;
  logic [1:0]  bus_stage;
  logic [6:0]  bus_index;
  logic [19:0] bus_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_write <= 1'b0;
      bus_stage <= '0;
      bus_index <= '0;
      bus_data <= '0;
    end else begin
      bus_write <= cfg_write;
      bus_stage <= cfg_stage;
      bus_index <= cfg_index;
      bus_data <= cfg_data;
    end
  end

  logic stage_write;

  assign stage_write = bus_write & (bus_stage == 2'(STAGE));

  // Geometry

  logic [11:2] width_clipped;
  logic [17:0] step_taken;

  always_comb begin
    if (bus_data[11:0] > WIDTH_LIMIT) begin
      width_clipped = WIDTH_LIMIT[11:2];
    end else begin
      width_clipped = bus_data[11:2];
    end
    if (bus_data[17:16] == 2'b00) begin
      step_taken = STEP_ONE;
    end else begin
      step_taken = bus_data[17:0];
    end
  end

  // A cleared step field reads as 1.0, so the reset value of the steps is 0x10000.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_width <= '0;
      out_height <= '0;
      h_step <= STEP_ONE;
      v_step <= STEP_ONE;
      h_phase_luma <= '0;
      h_phase_chroma <= '0;
      v_phase_luma <= '0;
      v_phase_chroma <= '0;
    end else if (stage_write) begin
      case (bus_index)
        7'd1: out_width <= {width_clipped, 2'b00};
        7'd2: out_height <= {bus_data[11:1], 1'b0};
        7'd3: h_step <= step_taken;
        7'd4: v_step <= step_taken;
        7'd5: h_phase_luma <= bus_data[17:0];
        7'd6: h_phase_chroma <= bus_data[17:0];
        7'd7: v_phase_luma <= bus_data[17:0];
        7'd8: v_phase_chroma <= bus_data[17:0];
        default: ;
      endcase
    end
  end

  // Horizontal table, one gated word per index

  for (genvar w = 0; w < H_WORDS; w++) begin : g_h_word
    logic        word_enable;
    logic        word_clk;
    logic [19:0] word;

    assign word_enable = rst | (stage_write & (bus_index == 7'(H_FIRST + w)));

    scl_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= bus_data;
      end
    end

    assign h_table[w*20 +: 20] = word;
  end

  // Vertical table

  for (genvar w = 0; w < V_WORDS; w++) begin : g_v_word
    logic        word_enable;
    logic        word_clk;
    logic [19:0] word;

    assign word_enable = rst | (stage_write & (bus_index == 7'(V_FIRST + w)));

    scl_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= bus_data;
      end
    end

    assign v_table[w*20 +: 20] = word;
  end

endmodule
