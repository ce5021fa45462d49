# ============================================================================
# rehearsal_points.txt
# Netlist points of the rehearsal ECO
# ============================================================================

# Points
# kind    point                       clock reference            reset
register  u_direction.dir_out[0]
register  u_direction.dir_out[1]
register  u_direction.dir_out[2]
register  u_direction.dir_out[3]
new       u_direction.chain_q         u_direction.dir_out[0]     0
new       u_stream_output.sof_taken   u_stream_output.out_valid  0
output    out_sof

# Netlist names of changed-RTL registers
# The released synthesis named current.sof after the port out_sof, which it
# drove alone. The change puts a gate between them, so the changed RTL no
# longer gives that name.
# kind    changed RTL                 released netlist
alias     u_stream_output.current[74] u_stream_output.out_sof
