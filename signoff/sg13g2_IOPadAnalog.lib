/*
 * The kit's analog pad (IHP SG13G2 I/O library, Liberty views of
 * sg13g2_IOPadAnalog at 1.08 V/125 C, 1.2 V/25 C and 1.32 V/-40 C, which give
 * the same pin figures). The pins, their directions and figures are the kit's.
 * Left out: the function "(pad)" of the pad pin and its pad-to-pad arc of
 * 1000 ns, which join the pin to itself. The pads carry the monitor's supply
 * and no signal of ours passes them.
 */
library (sg13g2_IOPadAnalog) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  voltage_map (vdd, 1.2);
  voltage_map (vss, 0);
  voltage_map (iovdd, 3.3);
  voltage_map (iovss, 0);
  default_max_capacitance : 0.3;
  default_max_transition : 1.2;
  default_inout_pin_cap : 1;

  cell (sg13g2_IOPadAnalog) {
    area : 14400;
    dont_touch : true;
    dont_use : true;
    pad_cell : true;
    pg_pin (vss) {
      pg_type : primary_ground;
      voltage_name : "vss";
    }
    pg_pin (vdd) {
      pg_type : primary_power;
      voltage_name : "vdd";
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
      voltage_name : "iovss";
    }
    pg_pin (iovdd) {
      pg_type : primary_power;
      voltage_name : "iovdd";
    }
    pin (pad) {
      direction : inout;
      related_ground_pin : vss;
      related_power_pin : vdd;
      max_capacitance : 500;
      max_transition : 200;
    }
    pin (padres) {
      direction : inout;
      is_pad : false;
      related_ground_pin : iovss;
      related_power_pin : iovdd;
      max_transition : 200;
      capacitance : 15.0;
      rise_capacitance : 15.0;
      rise_capacitance_range (12.0, 15.0);
      fall_capacitance : 15.0;
      fall_capacitance_range (12.0, 15.0);
    }
  }
}
