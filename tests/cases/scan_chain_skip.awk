# Scan chain with one flop skipped

# Read the netlist twice: first collect every scan flop's SCD and Q nets,
# then rewire the first SCD that a scan flop's Q drives directly to that
# flop's own SCD net. The chain holding the pair is one flop shorter.
function net_of(line, pin) {
    sub("^.*\\." pin "\\(", "", line)
    sub(/\)[);,]*[ \t]*$/, "", line)
    return line
}

FNR == 1 {
    pass++
}

/^ *sky130_fd_sc_hd__s(e)?df/ {
    instance = $2
}

/^ *sky130_/ && !/^ *sky130_fd_sc_hd__s(e)?df/ {
    instance = ""
}

# Collect the nets
pass == 1 && instance != "" && /\.SCD\(/ {
    scan_input[instance] = net_of($0, "SCD")
}

pass == 1 && instance != "" && /\.Q\(/ {
    owner[net_of($0, "Q")] = instance
}

# Bypass one flop
pass == 2 && !done && instance != "" && /\.SCD\(/ {
    net = net_of($0, "SCD")
    if (net in owner && owner[net] != instance && (owner[net] in scan_input)) {
        skipped = owner[net]
        start = index($0, ".SCD(") + 5
        stop = start + length(net)
        $0 = substr($0, 1, start - 1) scan_input[skipped] substr($0, stop)
        printf "scan_chain_skip: %s now takes SCD from %s, skipping %s\n", instance, scan_input[skipped], skipped > "/dev/stderr"
        done = 1
    }
}

pass == 2 {
    print
}

END {
    if (!done) {
        print "scan_chain_skip: no flop drives another's SCD directly" > "/dev/stderr"
        exit 1
    }
}
