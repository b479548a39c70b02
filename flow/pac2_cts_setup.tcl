# Clock tree set-up of pac2

# Take the register files' clock pins off the clock nets and keep a buffer at every port, as for pac
source [file join [file dirname [info script]] cts_setup.tcl]

# Build the trees balanced, with no latency asked of the input-port registers. At pac2's width the
# tree builder met an early ask for the port registers at both edges only by delaying every other
# branch, which put the whole core tree about 27 ps later, and the ring's ask alone still cost it
# 17 ps. pac2_cts_repair.tcl makes those registers early after the tree instead, by feeding their
# leaves from higher in the tree.
set pins [input_port_clock_pins]
unset_clock_latency $pins
puts "pac2_cts_setup.tcl: latency taken off [llength $pins] input-port registers"
