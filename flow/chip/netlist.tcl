# Netlist helpers of the chip's hooks

# Find the pin that drives a net
proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
