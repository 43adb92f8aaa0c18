# ----------------------------------------------------------------------
# plant.awk
# Plant a scan chain fault in a netlist copy
# ----------------------------------------------------------------------

# Usage: awk -v fault=swap|cut -f plant.awk NETLIST NETLIST > FAULTY
# The netlist is read twice. Scan inputs are counted in file order.
# swap: registers 2000 and 5000 exchange their scan inputs
# cut:  register 3000 takes its scan input from a constant 0

BEGIN {
    first  = 2000
    second = 5000
    cut    = 3000
}

# First pass: the scan input nets of the two swapped registers
FNR == NR {
    if ($0 ~ /^ *\.SCD\(/) {
        count++
        if (count == first)  first_net  = $0
        if (count == second) second_net = $0
    }
    next
}

# Second pass: rewrite
/^ *\.SCD\(/ {
    index_seen++
    if (fault == "swap" && index_seen == first)  { print second_net; next }
    if (fault == "swap" && index_seen == second) { print first_net;  next }
    if (fault == "cut"  && index_seen == cut)    { sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)"); print; next }
}

{ print }

END {
    if (fault != "swap" && fault != "cut") {
        print "plant.awk: unknown fault '" fault "'" > "/dev/stderr"
        exit 1
    }
    if (count < second) {
        print "plant.awk: the netlist has only " count " scan inputs" > "/dev/stderr"
        exit 1
    }
}
