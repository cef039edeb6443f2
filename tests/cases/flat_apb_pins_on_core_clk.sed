# flat_apb_pins_on_core_clk.sed : the 144 APB clock pins also under core_clk
s/^CLOCK core_clk clk pins 23940 /CLOCK core_clk clk pins 24084 /
s/^CHECK clock_pins 23940$/CHECK clock_pins 24084/
