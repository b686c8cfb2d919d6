// Event counter with Gray-coded output

module gray_counter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(1);

  // Register the Gray code so that the crossing sees one bit change per event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      gray <= '0;
    end else if (increment) begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
