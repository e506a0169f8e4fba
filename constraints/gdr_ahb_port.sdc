# ==============================================================
#  gdr_ahb_port.sdc | AHB-Lite slave and hresetn, hclk mean arrival
# ==============================================================

set bus_arrival [at_mean_arrival hclk]

# Bus inputs
# hresetn is released synchronously to hclk, so it is timed as a bus input.
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$bus_arrival -max 10.000 $bus_inputs
set_input_delay {*}$bus_arrival -min  0.000 $bus_inputs

# Bus outputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_output_delay {*}$bus_arrival -max 10.000 $bus_outputs
set_output_delay {*}$bus_arrival -min  0.000 $bus_outputs
