# line-buffer RAMs by their wrapper instance
set macro_role_pattern {u_((?:luma|smooth|mag)_ram[0-9]|label_ram)\y}

# every flop inside an lsd_sync instance
set sync_flop_pattern {(^|[./])u_\w*_sync[./]}
