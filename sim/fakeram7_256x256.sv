// simulation model of the wide mask macro: a write replaces the word, and the
// read data is unknown after any cycle with ce_in low, as on the macro
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  // optional faults, off unless a plusarg names this instance
  bit         stuck;
  logic [7:0] stuck_address;
  int         stuck_bit;
  logic       stuck_value;
  bit         coupled;
  logic [7:0] aggressor_address;
  logic [7:0] victim_address;
  int         coupled_bit;
  logic       coupled_value;

  // the text names whole scopes of the instance path, such as g_macro[3] or u_sched; the backslash
  // and space of an escaped netlist name are dropped, and a scope may carry a prefix ending in an
  // underscore, as a netlist flattener can add, so one text names the macro in RTL and netlist
  function automatic bit names_instance(string path, string text);
    string clean;
    int last;
    clean = "";
    foreach (path[i]) begin
      if (path[i] != "\\" && path[i] != " ") begin
        clean = $sformatf("%s%c", clean, path[i]);
      end
    end
    for (int first = 0; first + text.len() <= clean.len(); first++) begin
      last = first + text.len() - 1;
      if (text.len() > 0 && clean.substr(first, last) == text && (first == 0 || clean[first - 1] == "." || clean[first - 1] == "_") &&
          (last == clean.len() - 1 || clean[last + 1] == ".")) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // +sram_stuck=SCOPE:ADDRESS:BIT:VALUE and +sram_coupling=SCOPE:AGGRESSOR:VICTIM:BIT:VALUE
  function automatic void choose_faults(string path);
    string text;
    string scope;
    int first;
    int second;
    int position;
    int value;
    stuck = 1'b0;
    stuck_address = '0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    coupled = 1'b0;
    aggressor_address = '0;
    victim_address = '0;
    coupled_bit = 0;
    coupled_value = 1'b0;

    if ($value$plusargs("sram_stuck=%s", text)) begin
      foreach (text[i]) begin
        if (text[i] == ":") begin
          text[i] = " ";
        end
      end
      if ($sscanf(text, "%s %d %d %d", scope, first, position, value) != 4) begin
        $fatal(1, "+sram_stuck wants SCOPE:ADDRESS:BIT:VALUE");
      end
      if (names_instance(path, scope)) begin
        if (first < 0 || first > 255 || position < 0 || position > 255 || value < 0 || value > 1) begin
          $fatal(1, "+sram_stuck names a cell outside the macro");
        end
        stuck = 1'b1;
        stuck_address = 8'(first);
        stuck_bit = position;
        stuck_value = 1'(value);
      end
    end

    if ($value$plusargs("sram_coupling=%s", text)) begin
      foreach (text[i]) begin
        if (text[i] == ":") begin
          text[i] = " ";
        end
      end
      if ($sscanf(text, "%s %d %d %d %d", scope, first, second, position, value) != 5) begin
        $fatal(1, "+sram_coupling wants SCOPE:AGGRESSOR:VICTIM:BIT:VALUE");
      end
      if (names_instance(path, scope)) begin
        if (first < 0 || first > 255 || second < 0 || second > 255 || first == second ||
            position < 0 || position > 255 || value < 0 || value > 1) begin
          $fatal(1, "+sram_coupling names cells outside the macro, or one cell twice");
        end
        coupled = 1'b1;
        aggressor_address = 8'(first);
        victim_address = 8'(second);
        coupled_bit = position;
        coupled_value = 1'(value);
      end
    end
  endfunction

  // the block declares nothing, so that %m names the instance itself
  initial begin
    choose_faults($sformatf("%m"));
  end

  // a stuck cell reads its stuck value whatever was written
  function automatic logic [255:0] stored(logic [7:0] address);
    logic [255:0] word;
    word = mem[address];
    if (stuck && address == stuck_address) begin
      word[stuck_bit] = stuck_value;
    end
    return word;
  endfunction

  // a write that takes the aggressor bit from 1 to 0 forces the same bit of the victim word
  function automatic bit couples(logic [7:0] address, logic [255:0] data);
    logic [255:0] word;
    word = stored(address);
    return coupled && address == aggressor_address && word[coupled_bit] === 1'b1 && data[coupled_bit] === 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (we_in && couples(addr_in, wd_in)) begin
        mem[victim_address][coupled_bit] <= coupled_value;
      end
      rd_out <= stored(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
