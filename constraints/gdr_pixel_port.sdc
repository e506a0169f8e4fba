# ==============================================================
#  gdr_pixel_port.sdc | pixel port inputs, clk_pix at the pin
# ==============================================================

# Pixel inputs
set_input_delay -clock clk_pix -max 7.500 [get_ports pix_*]
set_input_delay -clock clk_pix -min 1.000 [get_ports pix_*]
