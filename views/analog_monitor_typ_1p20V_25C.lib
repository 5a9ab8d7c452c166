/* Analog monitor interface timing, typical corner.
   Setup, hold and output valid times are the monitor's own figures and do not
   change with the corner. The outputs are given the drive of sg13g2_buf_2 at
   this corner. Leakage is the 3 mA of AVDD at the corner's supply. */
library (analog_monitor_typ_1p20V_25C) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);

  nom_process : 1;
  nom_voltage : 1.2;
  nom_temperature : 25;
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    voltage : 1.2;
    temperature : 25;
  }
  default_operating_conditions : typ_1p20V_25C;
  voltage_map (AVDD, 1.2);
  voltage_map (AVSS, 0.0);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  default_max_transition : 2.5;
  default_max_capacitance : 0.3;
  default_max_fanout : 8;
  default_fanout_load : 1;
  default_input_pin_cap : 0.005;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;

  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.0468, 0.078, 0.1296, 0.216, 0.36, 0.6");
  }

  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (analog_monitor) {
    area : 30000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 3600;
    leakage_power () {
      related_pg_pin : AVDD;
      value : 3600;
    }

    pg_pin (AVDD) {
      pg_type : primary_power;
      voltage_name : AVDD;
    }
    pg_pin (AVSS) {
      pg_type : primary_ground;
      voltage_name : AVSS;
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }

    pin (START) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.0"); }
        fall_constraint (scalar) { values ("3.0"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.0"); }
        fall_constraint (scalar) { values ("1.0"); }
      }
    }

    pin (SEL) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.0"); }
        fall_constraint (scalar) { values ("3.0"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.0"); }
        fall_constraint (scalar) { values ("1.0"); }
      }
    }

    bus (CODE) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 0.3;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("6.0"); }
        cell_fall (scalar) { values ("6.0"); }
        rise_transition (output_load) {
          values ("0.0149, 0.1041, 0.1671, 0.2714, 0.4462, 0.7376, 1.2228");
        }
        fall_transition (output_load) {
          values ("0.0158, 0.0819, 0.1279, 0.2051, 0.3348, 0.5511, 0.9114");
        }
      }
    }

    pin (DONE) {
      direction : output;
      max_capacitance : 0.3;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("6.0"); }
        cell_fall (scalar) { values ("6.0"); }
        rise_transition (output_load) {
          values ("0.0149, 0.1041, 0.1671, 0.2714, 0.4462, 0.7376, 1.2228");
        }
        fall_transition (output_load) {
          values ("0.0158, 0.0819, 0.1279, 0.2051, 0.3348, 0.5511, 0.9114");
        }
      }
    }
  }
}
