library (tfu_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  voltage_map (VDD, 0.70);
  voltage_map (VSS, 0);
  type ("req_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("res_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tfu") {
    area : 100.000;
    is_macro_cell : true;
    pin("axi_aclk") {
      direction : input;
      capacitance : 1.0000;
    }
    pin("core_clk") {
      direction : input;
      capacitance : 1.0000;
    }
    pin("req_valid") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-12.00000");
        }
        fall_constraint(scalar) {
          values("-11.00000");
        }
      }
    }
    pin("req_ready") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("90.00000");
        }
        rise_transition(scalar) {
          values("9.00000");
        }
        cell_fall(scalar) {
          values("88.00000");
        }
        fall_transition(scalar) {
          values("8.00000");
        }
      }
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    bus("req_data") {
      bus_type : req_data;
      direction : input;
    pin("req_data[1]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-12.00000");
        }
        fall_constraint(scalar) {
          values("-11.00000");
        }
      }
    }
    pin("req_data[0]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-12.00000");
        }
        fall_constraint(scalar) {
          values("-11.00000");
        }
      }
    }
    }
    bus("res_data") {
      bus_type : res_data;
      direction : output;
    pin("res_data[1]") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("90.00000");
        }
        rise_transition(scalar) {
          values("9.00000");
        }
        cell_fall(scalar) {
          values("88.00000");
        }
        fall_transition(scalar) {
          values("8.00000");
        }
      }
    }
    pin("res_data[0]") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("90.00000");
        }
        rise_transition(scalar) {
          values("9.00000");
        }
        cell_fall(scalar) {
          values("88.00000");
        }
        fall_transition(scalar) {
          values("8.00000");
        }
      }
    }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[1]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-12.00000");
        }
        fall_constraint(scalar) {
          values("-11.00000");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-12.00000");
        }
        fall_constraint(scalar) {
          values("-11.00000");
        }
      }
    }
    }
  }
}
