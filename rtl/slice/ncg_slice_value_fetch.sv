module ncg_slice_value_fetch (
  input  logic         clk,

  input  logic         fetch_start,
  input  logic [8:0]   fetch_line,
  input  logic         fetch_read,

  output logic         bank0_read,
  output logic [7:0]   bank0_address,
  input  logic [127:0] bank0_read_data,
  output logic         bank1_read,
  output logic [7:0]   bank1_address,
  input  logic [127:0] bank1_read_data,

  output logic [255:0] window
);

  // line L sits in bank L[0] at row L >> 1, and the window holds lines L and L + 1, so bank 0 reads
  // one row further on when L is odd

  logic       line_odd;
  logic       read_odd;
  logic [7:0] even_row;
  logic [7:0] odd_row;

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      line_odd <= fetch_line[0];
      odd_row <= fetch_line[8:1];
      even_row <= fetch_line[8:1] + {7'd0, fetch_line[0]};
    end else if (fetch_read) begin
      line_odd <= !line_odd;
      odd_row <= line_odd ? odd_row + 8'd1 : odd_row;
      even_row <= odd_row + 8'd1;
    end
    if (fetch_read) begin
      read_odd <= line_odd;
    end
  end

  assign bank0_read = fetch_read;
  assign bank0_address = even_row;
  assign bank1_read = fetch_read;
  assign bank1_address = odd_row;

  assign window = read_odd ? {bank0_read_data, bank1_read_data} : {bank1_read_data, bank0_read_data};

endmodule
