run,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,cell_area_um2,record
gap100,place,-0.914,-3.613,,5921,,617752,place_column_gap.rst
gap200,place,-0.644,-16.372,,3034,,615503,place_column_gap.rst
gap280,place,-0.169,-0.901,,400,,613108,place_column_gap.rst
gap280_mouths,place,-0.295,-2.287,,423,,616925,place_column_gap.rst
gap280_density055,place,-0.455,-10.110,,99,,617896,place_column_gap.rst
parity_west,place,0.068,0.000,,800,,591591,place_floorplan_check.rst
channel160,place,-0.180,-0.270,,1340,,591462,place_floorplan_check.rst
noise_cures_off,place,-0.020,-0.020,,789,,598669,place_noise_cures.rst
noise_cures_default,place,-0.094,-0.094,,801,,602027,place_noise_cures.rst
parity_west_rtl27597,place,-0.152,-0.468,,861,,597166,place_floorplan_check.rst
no_setup_repair,place,-1.565,-1260.311,,1398,,600325,place_repair_and_edges.rst
setup_repair,place,0.117,0.000,,1670,,597923,place_repair_and_edges.rst
parity_halo_in,place,0.259,0.000,,471,,598487,place_repair_and_edges.rst
edges_halo_in,place,0.324,0.000,,154,,599739,place_repair_and_edges.rst
