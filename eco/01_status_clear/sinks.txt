# Registers whose next state the change reaches
u_ingress.malformed_slots*/D
u_cmd_decode.rejected_commands*/D
u_cmd_decode.read_clear*/D
u_collector.readback_clear*/D
