// Color result store

module color_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [11:0] write_data,
  output logic [63:0] read_word
);

  logic [8:0]   address;
  logic [1:0]   enable;
  logic [127:0] read_data;

  // Step the address on every write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (write) begin
      address <= address + 9'd1;
    end
  end

  assign enable = {2{write}};

  sram_512x64 u_ram [1:0] (
    .clk        (clk),
    .enable     (enable),
    .write      (1'b1),
    .address    (address),
    .write_data ({52'd0, write_data}),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  assign read_word = read_data[63:0] ^ read_data[127:64];

endmodule
