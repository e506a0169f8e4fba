# ==============================================================
#  gdr_dma_port.sdc | DMA link, clk_core mean arrival
# ==============================================================

set core_arrival [at_mean_arrival clk_core]

# Ready input
set_input_delay {*}$core_arrival -max 7.200 [get_ports dma_ready]
set_input_delay {*}$core_arrival -min 0.300 [get_ports dma_ready]

# Record outputs
set_output_delay {*}$core_arrival -max  4.800 [get_ports {dma_valid dma_data*}]
set_output_delay {*}$core_arrival -min -0.300 [get_ports {dma_valid dma_data*}]
