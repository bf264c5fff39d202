# NAMES WITHOUT THE CHECKOUT PATH
# Yosys names the result of each function call after the source file's full path
# ($func$/path/to/checkout/rtl/cmul.v:183$15250), and those names reach the nets of every later
# database, its DEF and its SPEF. Here, after the sources are read, each such name keeps only the
# path inside the checkout, so that two checkouts give the same netlist, DEF and SPEF.
set nrutx_names_in $::env(RESULTS_DIR)/nrutx_names_in.rtlil
write_rtlil $nrutx_names_in
set nrutx_file [open $nrutx_names_in]
set nrutx_text [read $nrutx_file]
close $nrutx_file
set nrutx_cut [regsub -all {\$func\$/[^ \n:]*/rtl/} $nrutx_text {$func$rtl/} nrutx_text]
set nrutx_file [open $nrutx_names_in w]
puts -nonewline $nrutx_file $nrutx_text
close $nrutx_file
design -reset
read_rtlil $nrutx_names_in
hierarchy -check -top $::env(DESIGN_NAME)
puts "nrutx synth: $nrutx_cut function names cut to the path inside the checkout"
if {[regexp {\$func\$/} $nrutx_text]} {
  error "nrutx synth: a function name still carries an absolute path"
}
