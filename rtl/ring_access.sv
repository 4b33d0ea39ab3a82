// Frame decoder of one register ring node, with read replacement and write strobe.
module ring_access (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic        broadcast_enable,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [2:0] BROADCAST = 3'd7;

  logic [2:0]  byte_index_q;                   // index of the byte at the input
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [23:0] write_shift_q;
  logic [31:0] read_shift_q;

  logic        header_byte;
  logic        address_byte;
  logic        data_byte;
  logic        node_match;
  logic        node_broadcast;

  // BYTE POSITION
  assign header_byte = ring_in_frame && (byte_index_q == 3'd0);
  assign address_byte = ring_in_frame && (byte_index_q == 3'd1);
  assign data_byte = ring_in_frame && (byte_index_q >= 3'd2);
  assign node_match = ring_in_data[2:0] == node_id;
  assign node_broadcast = broadcast_enable && (ring_in_data[2:0] == BROADCAST);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index_q <= 3'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      if (!ring_in_frame || byte_index_q == 3'd5) begin
        byte_index_q <= 3'd0;
      end else begin
        byte_index_q <= byte_index_q + 3'd1;
      end

      if (header_byte) begin
        write_q <= ring_in_data[7] && (node_match || node_broadcast);
        read_q <= !ring_in_data[7] && node_match;
      end

      ring_out_frame <= ring_in_frame;
      if (read_q && data_byte) begin
        ring_out_data <= read_shift_q[7:0];
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ADDRESS AND DATA
  always_ff @(posedge ring_clk) begin
    if (address_byte) begin
      address_q <= ring_in_data;
      read_shift_q <= read_data;
    end else if (data_byte) begin
      read_shift_q <= {8'd0, read_shift_q[31:8]};
    end

    if (data_byte) begin
      write_shift_q <= {ring_in_data, write_shift_q[23:8]};
    end
  end

  // The register is written as byte 5 passes, so a frame cut short writes nothing.
  assign write_enable = write_q && ring_in_frame && (byte_index_q == 3'd5);
  assign write_address = address_q;
  assign write_data = {ring_in_data, write_shift_q};
  assign read_address = ring_in_data;

endmodule
