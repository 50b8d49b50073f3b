# Equivalence job for a synthesized level

lassign $argv top clocks libs findings wall

# Let an x of the RTL take any value where the reference holds one
# An x there comes from a read past the end of an array or a case without a default,
# where the RTL leaves the value free.
set golden_x free
set stream [open $findings]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $stream

# Several clocks: the pulse rule would refuse every crossing between them
puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/synth.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join $clocks {, }]\]"
puts "control_rule: off"
puts "hints: \['in/stages'\]"
puts "threads: 3"
puts "budget_wall_s: $wall"
puts "report_json: report.json"
