source [file join [file dirname [info script]] settings.tcl]

# An abstract of the placed lane, for the top's floorplan and placement until
# the lane's own views exist.
read_db [setting LANE_DB build/ulc_lane/place.odb]
file mkdir [file dirname $lane_lef]
write_abstract_lef -bloat_occupied_layers $lane_lef
