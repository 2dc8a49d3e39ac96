# Chain 0 loses its last flop, so the description is one stage shorter than the netlist.
FNR == NR {
    if ($1 == "chain" && $2 == 0 && $5 == "flop")
        last = FNR
    next
}
FNR == last { next }
$1 == "length" && $2 == 0 { $3 = $3 - 1 }
{ print }
