# ----------------------------------------------------------------------------
# buses.tcl   top-level buses for the flat timing
# ----------------------------------------------------------------------------

# Bus name, then its groups of find_timing_paths options
set buses {}

# Shader return
lappend buses return {
  {-from ports {ret_valid ret_tag* ret_data*}}
  {-to ports ret_ready}
}

# Shader return from the port register and skid buffer to S1
lappend buses return_hop {
  {-from cells {u_return.port_* u_return.skid_data*}}
}

# Jobs and status between the top band and each slice's north edge
foreach slice {0 1 2 3} {
  set pins {}
  foreach pattern {rst_n cfg_* beat_* halo_right* desc_* stat_*} {
    lappend pins u_slice$slice/$pattern
  }
  lappend buses job$slice [list [list -through pins $pins]]
}

# Write-back, the slice to its station and the station to the pins
foreach slice {0 1 2 3} {
  lappend buses wb${slice}_slice [list [list -through pins u_slice$slice/wb_*]]
  lappend buses wb${slice}_pins [list \
    [list -to ports [list wb${slice}_valid wb${slice}_addr* wb${slice}_data* wb${slice}_strb*]] \
    [list -from ports wb${slice}_ready]]
}

# Rate reader and launch unit, each way
# Scan stitching links flops of the two units too, so the ends are their
# data pins and the cache's address and enable
lappend buses rate {
  {-from cells {u_rate_reader.result_* u_rate_reader.rows_fetched* u_rate_reader.sram_busy*}
   -to pins u_launch.*/D}
  {-from cells {u_launch.walk_x* u_launch.walk_row* u_launch.strip* u_launch.rows_launched*}
   -to pins {u_rate_reader.*/D u_rate_reader.u_cache_*/addr_in* u_rate_reader.u_cache_*/ce_in}}
}

# The row count crosses to the launch unit and comes back as the lookup's
# enable to the cache within one cycle
lappend buses rate_loop {
  {-from cells u_rate_reader.rows_fetched* -to pins {u_rate_reader.u_cache_*/ce_in u_rate_reader.u_cache_*/addr_in*}}
}

# Register port on hclk, the AHB pins to the fabric half and back
lappend buses regs {
  {-from ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}}
  {-to ports {ahb_hreadyout ahb_hrdata* ahb_hresp}}
}
