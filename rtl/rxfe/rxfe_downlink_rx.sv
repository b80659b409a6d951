// =============================================================================
// rxfe_downlink_rx.sv : downlink packet parser with CRC-16 check
// =============================================================================

module rxfe_downlink_rx (
  input  logic        dl_clk,
  input  logic        dl_rst_n,
  input  logic [7:0]  dl_data,
  input  logic        dl_valid,
  input  logic        dl_ready,
  input  logic        channel_active,
  output logic        push_valid,
  output logic        push_bad,
  output logic [7:0]  push_address,
  output logic [23:0] push_data
);

  localparam logic [7:0]  START_BYTE  = 8'h7E;
  localparam logic [7:0]  ESCAPE_BYTE = 8'h7D;
  localparam logic [7:0]  ESCAPE_MASK = 8'h20;
  localparam logic [15:0] CRC_INITIAL = 16'hFFFF;
  localparam logic [15:0] CRC_POLY    = 16'h1021;

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic       byte_valid;
  logic [7:0] byte_data;

  always_ff @(posedge dl_clk or negedge dl_rst_n) begin
    if (!dl_rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= '0;
    end else begin
      byte_valid <= dl_valid && dl_ready;
      if (dl_valid && dl_ready) begin
        byte_data <= dl_data;
      end
    end
  end

  // ===========================================================================
  // Packet state
  // ===========================================================================

  logic        in_packet;
  logic        escape;
  logic [2:0]  position;
  logic [15:0] crc;
  logic [7:0]  crc_high;
  logic [7:0]  address;
  logic [23:0] data;
  logic        is_start;
  logic        is_escape;
  logic        payload_valid;
  logic [7:0]  payload;
  logic        packet_end;
  logic        crc_match;

  assign is_start      = byte_valid && (byte_data == START_BYTE);
  assign is_escape     = byte_valid && in_packet && !escape && (byte_data == ESCAPE_BYTE);
  assign payload_valid = byte_valid && in_packet && !is_start && !is_escape;
  assign payload       = escape ? (byte_data ^ ESCAPE_MASK) : byte_data;
  assign packet_end    = payload_valid && (position == 3'd6);
  assign crc_match     = (crc == {crc_high, payload});

  always_ff @(posedge dl_clk or negedge dl_rst_n) begin
    if (!dl_rst_n) begin
      in_packet <= 1'b0;
      escape    <= 1'b0;
      position  <= '0;
    end else if (!channel_active) begin
      in_packet <= 1'b0;
      escape    <= 1'b0;
      position  <= '0;
    end else if (is_start) begin
      in_packet <= 1'b1;
      escape    <= 1'b0;
      position  <= '0;
    end else if (is_escape) begin
      escape <= 1'b1;
    end else if (payload_valid) begin
      escape    <= 1'b0;
      position  <= position + 1'b1;
      in_packet <= !packet_end;
    end
  end

  // Address, data and CRC
  always_ff @(posedge dl_clk or negedge dl_rst_n) begin
    if (!dl_rst_n) begin
      crc      <= CRC_INITIAL;
      crc_high <= '0;
      address  <= '0;
      data     <= '0;
    end else if (is_start) begin
      crc <= CRC_INITIAL;
    end else if (payload_valid) begin
      if (position <= 3'd4) begin
        crc <= crc_update(crc, payload);
      end
      if (position == 3'd0) begin
        address <= payload;
      end
      if ((position >= 3'd1) && (position <= 3'd4)) begin
        data <= {data[15:0], payload};
      end
      if (position == 3'd5) begin
        crc_high <= payload;
      end
    end
  end

  // ===========================================================================
  // Events to the FIFO
  // ===========================================================================

  // A start byte inside a packet ends it as bad, even right after the
  // previous start byte.
  assign push_valid   = channel_active && ((is_start && in_packet) || packet_end);
  assign push_bad     = !packet_end || !crc_match;
  assign push_address = address;
  assign push_data    = data;

  // CRC-16/CCITT-FALSE, one byte, most significant bit first
  function automatic logic [15:0] crc_update(input logic [15:0] value, input logic [7:0] next_byte);
    logic [15:0] result;
    result = value ^ {next_byte, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = result[15] ? ((result << 1) ^ CRC_POLY) : (result << 1);
    end
    return result;
  endfunction

endmodule
