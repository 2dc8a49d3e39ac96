# cfg_addr[0] and cfg_addr[1] trade places on the south edge. Read the DEF twice.
FNR == 1 { pass++ }
/^ *- / { pin = $2 }
/^END PINS/ { pin = "" }
pass == 1 && /\+ (PLACED|FIXED) / && (pin == "cfg_addr[0]" || pin == "cfg_addr[1]") { placed[pin] = $0 }
pass == 1 { next }

FNR == 1 && !(("cfg_addr[0]" in placed) && ("cfg_addr[1]" in placed)) {
    print "swapped_pins: cfg_addr[0] or cfg_addr[1] is not placed in the PINS section" > "/dev/stderr"
    exit 1
}
/\+ (PLACED|FIXED) / && pin == "cfg_addr[0]" { print placed["cfg_addr[1]"]; next }
/\+ (PLACED|FIXED) / && pin == "cfg_addr[1]" { print placed["cfg_addr[0]"]; next }
{ print }
