// SRAM access monitor

module ste_sram_monitor #(
  parameter WIDTH = 32
) (
  input             clock,
  input             read_enable,
  input [8:0]       read_address,
  input             write_enable,
  input [8:0]       write_address,
  input [WIDTH-1:0] write_data
);

  logic [WIDTH-1:0] shadow [0:511];
  logic             known [0:511];

  initial begin
    for (int bin = 0; bin < 512; bin++)
      known[bin] = 1'b0;
  end

  // Log each access; a write is marked 1 where it changes the stored word
  always @(posedge clock) begin
    if (read_enable === 1'b1)
      $display("SRAM %m read %0t %03h", $time, read_address);
    if (write_enable === 1'b1) begin
      $display("SRAM %m write %0t %03h %0d", $time, write_address,
               !known[write_address] || shadow[write_address] !== write_data);
      shadow[write_address] <= write_data;
      known[write_address] <= 1'b1;
    end
  end

endmodule

bind ste_sram_512x32 ste_sram_monitor #(.WIDTH(32)) u_access_monitor (
  .clock         (clock),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data)
);

bind ste_sram_512x16 ste_sram_monitor #(.WIDTH(16)) u_access_monitor (
  .clock         (clock),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data)
);
