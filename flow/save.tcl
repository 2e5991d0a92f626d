# Save the stage

file mkdir $::env(FLOW_OUT)
write_db $::env(FLOW_OUT)/$top.odb
write_def $::env(FLOW_OUT)/$top.def
puts "[file tail [file dirname $::env(FLOW_OUT)/x]]: saved [llength [$block getInsts]] instances"
