/* Test case: pll/baotou_pll_fast.lib of pll/make_views.py with 80 fF allowed on CLK40 */
library (baotou_pll_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_voltage : 1.32;
  nom_temperature : -40;
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    voltage : 1.32;
    temperature : -40;
  }
  default_operating_conditions : fast_1p32V_m40C;
  voltage_map (VDD, 1.32);
  voltage_map (VSS, 0);
  voltage_map (VDDA, 1.32);
  voltage_map (VSSA, 0);

  type (cfg_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (baotou_pll) {
    area : 89600;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 9900000;

    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : VSSA;
    }

    leakage_power () {
      related_pg_pin : VDD;
      value : 1980000;
    }
    leakage_power () {
      related_pg_pin : VDDA;
      value : 7920000;
    }

    pin (REF) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (CLK) {
      direction : output;
      max_capacitance : 0.06;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (CLK40) {
      direction : output;
      max_capacitance : 0.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    bus (CFG) {
      bus_type : cfg_bus;
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (LOCK) {
      direction : output;
      max_capacitance : 0.06;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
