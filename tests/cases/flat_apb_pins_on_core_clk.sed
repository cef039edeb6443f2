# flat_apb_pins_on_core_clk.sed : the 145 APB clock pins also under core_clk
s/^CLOCK core_clk clk pins 29070 /CLOCK core_clk clk pins 29215 /
s/^CHECK clock_pins 29070$/CHECK clock_pins 29215/
