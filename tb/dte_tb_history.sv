`timescale 1ns / 1ps
// Pins of the history banks, which the probes of tb/dte_tb_probes.sv fill in

package dte_tb_history;

  // Pins of each lane's macros as the last core_clk edge found them, macro 4 h + b for half h of bank b
  bit          probe_named [4][8];
  int          probes_bound = 0;
  int          probes_unnamed = 0;
  logic        write_enable [4][8];
  logic [8:0]  write_address [4][8];
  logic [31:0] write_data [4][8];
  logic        read_enable [4][8];
  logic [8:0]  read_address [4][8];

  // The digit that follows a name in an instance path, such as 2 in "u_lane2" or "g_bank[2]"
  function automatic int index_after(string path, string name);
    for (int position = 0; position + name.len() < path.len(); position++) begin
      if (path.substr(position, position + name.len() - 1) == name) begin
        for (int next = position + name.len(); next < path.len() && next < position + name.len() + 3; next++) begin
          if (path[next] >= "0" && path[next] <= "9")
            return path[next] - "0";
        end
      end
    end
    return -1;
  endfunction

  function automatic bit has_name(string path, string name);
    for (int position = 0; position + name.len() <= path.len(); position++)
      if (path.substr(position, position + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

endpackage
