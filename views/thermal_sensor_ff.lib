library (thermal_sensor_ff) {
  comment : "timing and power figures are shared by the ss, tt and ff views";
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  voltage_map (VDD, 0.77);
  voltage_map (VDDA, 0.7);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 320");
    index_2 ("1, 20");
  }
  lu_table_template (sensor_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 20");
  }
  lu_table_template (sensor_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 320");
    index_2 ("10, 320");
  }

  type (sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 280;
    is_macro_cell : true;
    dont_touch : true;
    interface_timing : true;

    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : "VDDA";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    /* 0.6 mA at 0.7 V on the analog supply */
    leakage_power () {
      related_pg_pin : VDDA;
      value : 420000;
    }

    /* the clock reaches the sensor's registers 60 ps after the pin, so the tree builder drives this pin early */
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
      }
    }

    /* checks and delays below are taken at the clk pin and include its 60 ps latency */
    pin (enable) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) { values ("60, 60", "60, 60"); }
        fall_constraint (sensor_check) { values ("60, 60", "60, 60"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) { values ("90, 90", "90, 90"); }
        fall_constraint (sensor_check) { values ("90, 90", "90, 90"); }
      }
    }
    pin (select) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) { values ("60, 60", "60, 60"); }
        fall_constraint (sensor_check) { values ("60, 60", "60, 60"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) { values ("90, 90", "90, 90"); }
        fall_constraint (sensor_check) { values ("90, 90", "90, 90"); }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_check) { values ("60, 60", "60, 60"); }
        fall_constraint (sensor_check) { values ("60, 60", "60, 60"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_check) { values ("90, 90", "90, 90"); }
        fall_constraint (sensor_check) { values ("90, 90", "90, 90"); }
      }
    }

    bus (code) {
      bus_type : sensor_code;
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) { values ("310, 310", "310, 310"); }
        cell_fall (sensor_delay) { values ("310, 310", "310, 310"); }
        rise_transition (sensor_slew) { values ("15, 90"); }
        fall_transition (sensor_slew) { values ("15, 90"); }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) { values ("310, 310", "310, 310"); }
        cell_fall (sensor_delay) { values ("310, 310", "310, 310"); }
        rise_transition (sensor_slew) { values ("15, 90"); }
        fall_transition (sensor_slew) { values ("15, 90"); }
      }
    }
  }
}
