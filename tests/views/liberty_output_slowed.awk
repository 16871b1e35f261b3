/^    pin\("verdict_valid"\)/ { target = 1 }
target && /^    }/ { target = 0 }
target && /cell_(rise|fall)\(/ { table = 1 }
table && /"/ {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 400)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
}
table && /}/ { table = 0 }
{ print }
