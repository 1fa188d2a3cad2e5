library (handoff_block_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell ("handoff_block") {
    area : 89.579520;
    pin ("data_out") {
      direction : output;
    }
    pin ("VDD") {
      direction : input;
    }
    pin ("VSS") {
      direction : input;
    }
    bus ("data_in") {
      bus_type : data_in;
      direction : input;
      pin ("data_in[0]") {
        direction : input;
      }
    }
  }
}
