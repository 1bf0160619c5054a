// Behavioural model of fakeram7_256x256 with the pins of its LEF.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:255];

  // FAULT INJECTION
  // Same plusargs as the register file model: +tcc_stuck_inst=TEXT
  // +tcc_stuck_row=N +tcc_stuck_bit=B +tcc_stuck_value=V, and
  // +tcc_fault=alias|disturb +tcc_fault_inst=TEXT +tcc_fault_aggressor=A
  // +tcc_fault_victim=B +tcc_fault_bit=K for the two-row faults.
  // +tcc_coupling_inst=TEXT +tcc_coupling_victim=V +tcc_coupling_bit=K add a
  // coupling fault of this model alone. A write of 0 over 1 at bit K of any
  // row below V sets bit K of row V, so with V at 255 only the last read of
  // March C- finds it.
  bit          stuck_on;
  int unsigned stuck_row;
  int unsigned stuck_bit;
  int unsigned stuck_value;
  bit          alias_on;
  bit          disturb_on;
  int unsigned fault_aggressor;
  int unsigned fault_victim;
  int unsigned fault_bit;
  bit          coupling_on;
  int unsigned coupling_victim;
  int unsigned coupling_bit;

  function automatic bit name_has(string name, string part);
    if (part.len() == 0 || part.len() > name.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string part;
    stuck_on = 1'b0;
    if ($value$plusargs("tcc_stuck_inst=%s", part) && name_has($sformatf("%m"), part)) begin
      stuck_on = 1'b1;
      if (!$value$plusargs("tcc_stuck_row=%d", stuck_row))
        stuck_row = 0;
      if (!$value$plusargs("tcc_stuck_bit=%d", stuck_bit))
        stuck_bit = 0;
      if (!$value$plusargs("tcc_stuck_value=%d", stuck_value))
        stuck_value = 0;
    end

    alias_on = 1'b0;
    disturb_on = 1'b0;
    if ($value$plusargs("tcc_fault_inst=%s", part) && name_has($sformatf("%m"), part)) begin
      string kind;
      if (!$value$plusargs("tcc_fault=%s", kind))
        kind = "";
      alias_on = kind == "alias";
      disturb_on = kind == "disturb";
      if (!$value$plusargs("tcc_fault_aggressor=%d", fault_aggressor)
          || !$value$plusargs("tcc_fault_victim=%d", fault_victim))
        $error("%m: +tcc_fault_inst needs +tcc_fault_aggressor and +tcc_fault_victim");
      else if (!alias_on && !disturb_on)
        $error("%m: +tcc_fault=%s is neither alias nor disturb", kind);
      else if (fault_aggressor == fault_victim || fault_aggressor > 255 || fault_victim > 255)
        $error("%m: fault rows %0d and %0d must differ and lie below 256", fault_aggressor, fault_victim);
      if (!$value$plusargs("tcc_fault_bit=%d", fault_bit))
        fault_bit = 0;
      if (fault_bit > 255)
        $error("%m: +tcc_fault_bit=%0d lies outside the word", fault_bit);
    end

    coupling_on = 1'b0;
    if ($value$plusargs("tcc_coupling_inst=%s", part) && name_has($sformatf("%m"), part)) begin
      coupling_on = 1'b1;
      if (!$value$plusargs("tcc_coupling_victim=%d", coupling_victim))
        $error("%m: +tcc_coupling_inst needs +tcc_coupling_victim");
      else if (coupling_victim == 0 || coupling_victim > 255)
        $error("%m: +tcc_coupling_victim=%0d must lie from 1 to 255", coupling_victim);
      if (!$value$plusargs("tcc_coupling_bit=%d", coupling_bit))
        coupling_bit = 0;
      if (coupling_bit > 255)
        $error("%m: +tcc_coupling_bit=%0d lies outside the word", coupling_bit);
    end
  end

  // ACCESS
  // A write replaces the word and returns the old one on rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      logic [255:0] word;
      rd_out <= mem[addr_in];
      if (stuck_on && addr_in == stuck_row[7:0])
        rd_out[stuck_bit] <= stuck_value[0];
      if (we_in) begin
        word = wd_in;
        if (stuck_on && addr_in == stuck_row[7:0])
          word[stuck_bit] = stuck_value[0];
        mem[addr_in] <= word;
        if (coupling_on && addr_in < coupling_victim[7:0] && mem[addr_in][coupling_bit[7:0]] === 1'b1
            && word[coupling_bit[7:0]] === 1'b0)
          mem[coupling_victim[7:0]][coupling_bit[7:0]] <= 1'b1;
        if ((alias_on || disturb_on) && addr_in == fault_aggressor[7:0]) begin
          word = mem[fault_victim[7:0]];
          if (alias_on)
            word = wd_in;
          else
            word[fault_bit] = ~word[fault_bit];
          if (stuck_on && fault_victim == stuck_row)
            word[stuck_bit] = stuck_value[0];
          mem[fault_victim[7:0]] <= word;
        end
      end
    end
  end

endmodule
