source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build $::env(BUILD)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC_OUT)

# Read as the final reports read it, before the parasitics, so that every port delay takes the same
# reference pin as there.
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef

file mkdir [file dirname $out]
write_sdc -digits 6 $out

# The driving cell is written with the slow corner's library, which a session of the fast corner
# alone does not have. Without the library name the cell is found in whichever library is read.
set file [open $out]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text]
set file [open $out w]
puts -nonewline $file $text
close $file
puts "constraints of $design in $mode mode: $out, library name taken off $count driving cells"
