# Router settings of the functional ECO

# Choose among every buffer
# With the choice pruned, the setup repair strung small buffers along the
# long new wires.
set_opt_config -disable_buffer_pruning 1
