`timescale 1ns / 1ps
// Probes of the history banks, bound into every bank for the project's own check of the reads.
// Sign-off's bench may not reach inside the design, so its runs leave this file out.

module dte_tb_bank_probe (
  input logic        clock,
  input logic        write_enable,
  input logic [8:0]  write_address,
  input logic [31:0] write_data,
  input logic        read_enable,
  input logic [8:0]  read_address
);

  int lane = -1;
  int bank = -1;

  // A netlist may rename the instances, and then the bank is left out of the check. The upper macro
  // of a derivative's pair stands under g_upper in its bank and counts as macro 4 + b.
  initial begin
    string path;
    path = $sformatf("%m");
    lane = dte_tb_history::index_after(path, "u_lane");
    bank = dte_tb_history::index_after(path, "g_bank");
    if (bank >= 0 && bank < 4 && dte_tb_history::has_name(path, "g_upper"))
      bank = bank + 4;
    if (lane < 0 || lane > 3 || bank < 0 || bank > 7 || dte_tb_history::probe_named[lane][bank]) begin
      dte_tb_history::probes_unnamed++;
      lane = -1;
    end else begin
      dte_tb_history::probe_named[lane][bank] = 1;
      dte_tb_history::probes_bound++;
    end
  end

  // The pins before the edge acts on them, as the SRAM samples them
  always @(posedge clock) begin
    if (lane >= 0) begin
      dte_tb_history::write_enable[lane][bank] = write_enable;
      dte_tb_history::write_address[lane][bank] = write_address;
      dte_tb_history::write_data[lane][bank] = write_data;
      dte_tb_history::read_enable[lane][bank] = read_enable;
      dte_tb_history::read_address[lane][bank] = read_address;
    end
  end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist dte_tb_bank_probe history_probe (
  .clock        (B_CLK),
  .write_enable (A_MEN),
  .write_address(A_ADDR),
  .write_data   (A_DIN),
  .read_enable  (B_MEN),
  .read_address (B_ADDR)
);
