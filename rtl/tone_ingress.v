// Tone bus input registers, word classification and the sounding state machine.
module tone_ingress (
  input  wire        clk,
  input  wire        rst,
  input  wire        tone_valid,
  input  wire        tone_first,
  input  wire        tone_config,
  input  wire [95:0] tone_data,
  output wire        cfg_valid,
  output wire        cfg_start,
  output wire        cfg_cut,
  output wire [47:0] cfg_word,
  input  wire        cfg_done,
  input  wire        cfg_ok,
  input  wire [1:0]  cfg_n_ltf,
  output reg         stream_valid,
  output reg  [10:0] stream_index,
  output reg  [1:0]  stream_symbol,
  output reg  [3:0]  lane_valid,
  output reg  [43:0] lane_index,
  output reg  [7:0]  lane_symbol,
  output reg  [95:0] lane_data,
  output reg         reject_request,
  output wire        sweep_start,
  output reg         sweep_abort,
  output wire        sounding_busy,
  output reg         sounding_overrun,
  input  wire        report_done,
  input  wire        report_void,
  input  wire        reject_done,
  input  wire        mac_reset_start
);

  localparam QUIET   = 3'd0;            // idle, tones dropped without overrun
  localparam IDLE    = 3'd1;
  localparam PARSE   = 3'd2;
  localparam ARMED   = 3'd3;
  localparam RECEIVE = 3'd4;
  localparam BUSY    = 3'd5;
  localparam REJECT  = 3'd6;

  // PIN REGISTERS
  // No reset here: the word that arrives in the last reset cycle must be taken.
  reg        valid_pin;
  reg        first_pin;
  reg        config_pin;
  reg [95:0] data_pin;
  reg [95:0] data_hold;

  always @(posedge clk) begin
    valid_pin <= tone_valid;
    first_pin <= tone_first;
    config_pin <= tone_config;
    data_pin <= tone_data;
    data_hold <= data_pin;
    lane_data <= data_hold;
  end

  // WORD KINDS
  wire word_p;
  wire word_c;
  wire word_f;
  wire word_t;

  assign word_p = valid_pin & config_pin & first_pin;
  assign word_c = valid_pin & config_pin & ~first_pin;
  assign word_f = valid_pin & ~config_pin & first_pin;
  assign word_t = valid_pin & ~config_pin & ~first_pin;

  // STATE SEEN BY THE WORD
  // The decoder's verdict on a check word arrives with the next word, which
  // is then handled as in armed or reject.
  reg  [2:0]  state;
  reg  [11:0] tone_count;               // tones taken in the current symbol
  reg  [1:0]  symbol;
  reg         overrun;
  reg  [4:0]  drain;
  wire        verdict;
  wire        in_parse;
  wire        in_armed;
  wire        in_quiet;
  wire        in_idle;
  wire        in_receive;
  wire        in_busy;

  assign verdict = (state == PARSE) & cfg_done;
  assign in_parse = (state == PARSE) & ~cfg_done;
  assign in_armed = (state == ARMED) | (verdict & cfg_ok);
  assign in_quiet = state == QUIET;
  assign in_idle = state == IDLE;
  assign in_receive = state == RECEIVE;
  assign in_busy = state == BUSY;

  // OUTCOMES
  wire symbol_complete;
  wire last_symbol;
  wire start_symbol;
  wire next_tone;
  wire early_symbol;
  wire end_sounding;
  wire parse_packet;
  wire cut;
  wire set_overrun;

  assign symbol_complete = tone_count[11];
  assign last_symbol = symbol == {cfg_n_ltf[1], cfg_n_ltf[1] | cfg_n_ltf[0]};
  assign start_symbol = word_f & (in_armed | (in_receive & symbol_complete));
  assign next_tone = word_t & in_receive & ~symbol_complete;
  assign early_symbol = word_f & in_receive & ~symbol_complete;
  assign end_sounding = next_tone & (tone_count[10:0] == 11'd2047) & last_symbol;
  assign parse_packet = word_p & (in_quiet | in_idle | in_armed | in_receive);
  assign cut = in_parse & (word_p | word_f | word_t);
  assign set_overrun = (word_p & ~in_quiet & ~in_idle)
                     | ((word_f | word_t) & (in_idle | in_busy))
                     | early_symbol;

  // STATE
  always @(posedge clk) begin
    if (rst)
      state <= QUIET;
    else if (parse_packet)
      state <= PARSE;
    else if (cut | (verdict & ~cfg_ok))
      state <= REJECT;
    else if (start_symbol)
      state <= RECEIVE;
    else if (verdict)
      state <= ARMED;
    else if (early_symbol)
      state <= QUIET;
    else if (end_sounding)
      state <= BUSY;
    else if (in_busy & report_done)
      state <= report_void ? QUIET : IDLE;
    else if ((state == REJECT) & reject_done)
      state <= QUIET;
  end

  always @(posedge clk) begin
    if (start_symbol)
      tone_count <= 12'd1;
    else if (next_tone)
      tone_count <= tone_count + 12'd1;
  end

  always @(posedge clk) begin
    if (start_symbol)
      symbol <= in_armed ? 2'd0 : symbol + 2'd1;
  end

  // OVERRUN
  always @(posedge clk) begin
    if (rst)
      overrun <= 1'b0;
    else if (end_sounding)
      overrun <= 1'b0;
    else if (set_overrun)
      overrun <= 1'b1;
  end

  always @(posedge clk) begin
    if (end_sounding)
      sounding_overrun <= overrun;
  end

  // CONFIGURATION WORDS
  assign cfg_word = data_pin[71:24];
  assign cfg_start = parse_packet;
  assign cfg_valid = parse_packet | (word_c & in_parse);
  assign cfg_cut = cut;

  // SOUNDING EVENTS
  always @(posedge clk)
    reject_request <= cut | (verdict & ~cfg_ok);

  // The sweep waits until the last read-modify-write of every chain has written.
  always @(posedge clk)
    drain <= {drain[3:0], end_sounding};

  assign sweep_start = drain[4] & in_busy;

  // A clk_mac reset that begins while the sounder is busy voids the sounding.
  // The sweep then stops at once, so that the correction engine ends the
  // sounding without records and the sounder is soon back in quiet idle.
  always @(posedge clk) begin
    if (rst)
      sweep_abort <= 1'b0;
    else
      sweep_abort <= in_busy & ~report_done & (sweep_abort | mac_reset_start);
  end

  assign sounding_busy = in_busy;

  // TONE STREAM
  always @(posedge clk)
    stream_valid <= start_symbol | next_tone;

  always @(posedge clk) begin
    stream_index <= start_symbol ? 11'd0 : tone_count[10:0];
    stream_symbol <= start_symbol ? (in_armed ? 2'd0 : symbol + 2'd1) : symbol;
  end

  // LANE REPEATERS
  // Kept apart per chain: flat synthesis would otherwise merge the equal
  // repeaters of the four slices into one.
  genvar chain;
  generate
    for (chain = 0; chain < 4; chain = chain + 1) begin : repeater
      (* keep *)
      always @(posedge clk)
        lane_valid[chain] <= stream_valid;

      (* keep *)
      always @(posedge clk) begin
        lane_index[11*chain+10:11*chain] <= stream_index;
        lane_symbol[2*chain+1:2*chain] <= stream_symbol;
      end
    end
  endgenerate

endmodule
