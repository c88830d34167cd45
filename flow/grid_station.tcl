set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails strapped by TopMetal1, whose straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their upright Metal4 supply pins, tied up to TopMetal1
define_pdn_grid -name memory -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
