# Clocks of the clock tree cases

create_clock -name CLK -period 8.333 -waveform {0 4.1665} [get_pins u_pll/CLK]
create_clock -name CLK40 -period 24.999 -waveform {0 12.4995} [get_pins u_pll/CLK40]
create_clock -name REFCLK -period 50.0 [get_ports REFCLK]
set_input_transition 0.2 [get_ports REFCLK]
