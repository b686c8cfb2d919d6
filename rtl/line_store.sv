// Raw line store

module line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [11:0] write_data,
  output logic [31:0] read_word
);

  logic [8:0]  address;
  logic [5:0]  enable;
  logic [191:0] read_data;

  // Step the address on every write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (write) begin
      address <= address + 9'd1;
    end
  end

  assign enable = {6{write}};

  sram_512x32 u_ram [5:0] (
    .clk        (clk),
    .enable     (enable),
    .write      (1'b1),
    .address    (address),
    .write_data ({20'd0, write_data}),
    .read_data  (read_data)
  );

  assign read_word = read_data[31:0] ^ read_data[63:32] ^ read_data[95:64] ^ read_data[127:96] ^ read_data[159:128] ^ read_data[191:160];

endmodule
