module einj_log_stop_patch (
  input  logic accept,
  input  logic reset_n,
  input  logic write_data1_n,
  input  logic log_stop_n,
  input  logic enable_n,
  input  logic log_full_n,
  input  logic decode,
  input  logic register_page,
  input  logic address_low,
  input  logic address2_n,
  input  logic address3_n,
  input  logic write_n,
  input  logic read_data1_base,
  output logic log_stop_next,
  output logic scheduler_enable_n,
  output logic read_data1
);

  logic log_stop;
  logic log_full;

  assign log_stop = !log_stop_n;
  assign log_full = !log_full_n;

  // LOG_STOP register: accepted INJ_CTRL writes take bit 1, the core reset clears it
  assign log_stop_next = reset_n && (accept ? !write_data1_n : log_stop);

  // the scheduler's enable, held while the log is full and LOG_STOP is set
  assign scheduler_enable_n = enable_n || (log_stop && log_full);

  // INJ_CTRL bit 1 into the read data register
  assign read_data1 = read_data1_base || (decode && register_page && address_low && address2_n && address3_n && write_n && log_stop);

endmodule
