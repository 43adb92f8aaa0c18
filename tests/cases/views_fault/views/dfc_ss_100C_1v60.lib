/* ----------------------------------------------------------------------
   dfc_ss_100C_1v60.lib
   Timing model of the planted views fault
   ---------------------------------------------------------------------- */

library (dfc_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_map("VDD", 1.80);
  voltage_map("VSS", 0.00);
  type ("result_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("dfc") {
    area : 20000.0;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("core_clk") {
      direction : input;
      capacitance : 0.0050;
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 0.0050;
    }
    pin("result_valid") {
      direction : output;
      capacitance : 0.0050;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0050;
    }
    bus("result_data") {
      bus_type : result_data;
      direction : output;
    pin("result_data[3]") {
      direction : output;
      capacitance : 0.0050;
    }
    pin("result_data[2]") {
      direction : output;
      capacitance : 0.0050;
    }
    pin("result_data[1]") {
      direction : output;
      capacitance : 0.0050;
    }
    pin("result_data[0]") {
      direction : output;
      capacitance : 0.0050;
    }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[1]") {
      direction : input;
      capacitance : 0.0050;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0050;
    }
    }
  }
}
