# Before the clock tree

# Free the spare cells for the tree builder
# The builder routes round fixed cells as it does round blockages. With
# the 119 spare stacks fixed it built 13 to 14 levels and 0.18 ns more
# insertion delay than on the same placement with the spares free or
# deleted. The tree step fixes them again once it has legalised.
source flow/spare_status.tcl
puts "clock tree: [set_spare_status PLACED] spare cells freed"
