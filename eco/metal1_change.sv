// Release 1.3 as logic on release 1.1's netlist: the RELEASE register and STATUS bit 4
// (ERR_REPLACED), from the register port's flops, the old read-data inputs and the new flop.
module rxdm_metal1_change (
  input  logic [15:0] address,
  input  logic        request,
  input  logic        write,
  input  logic        done,
  input  logic        memory_request,
  input  logic        read_wait,
  input  logic        held_valid,
  input  logic        clear_bit,
  input  logic        replaced,
  input  logic [2:0]  read_data_old,
  output logic [2:0]  read_data_next,
  output logic        replaced_next
);

  // The register file already decodes these, and the change taps its nets where they match.
  (* keep *) logic upper_zero;
  (* keep *) logic select_status;
  (* keep *) logic select_last_pair;
  (* keep *) logic start;
  logic select_release;
  logic register_write;
  logic status_bit;

  // address decode
  assign upper_zero = address[15:4] == 12'h000;
  assign select_status = upper_zero & (address[3:0] == 4'h0);
  assign select_last_pair = upper_zero & (address[3:0] == 4'h1);
  assign select_release = upper_zero & (address[3:0] == 4'h2);

  // register write, in the cycle that starts an access outside the RAMs
  assign start = request & ~memory_request & ~read_wait & ~done;
  assign register_write = start & write;

  // read data bits 0, 1 and 4, loaded when the access is done
  assign status_bit = select_release | (select_status & replaced);
  assign read_data_next[0] = read_data_old[0] | (done & select_release);
  assign read_data_next[1] = read_data_old[1] | (done & select_release);
  assign read_data_next[2] = read_data_old[2] | (done & status_bit);

  // ERR_REPLACED
  assign replaced_next = (replaced & ~(register_write & select_status & clear_bit))
                       | (register_write & select_last_pair & held_valid);

endmodule
