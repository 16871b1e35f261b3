/^    pin\("event_valid"\)/ { target = 1 }
target && /^    }/ { target = 0 }
target && /^      timing\(\) \{/ { held = $0 "\n"; depth = 1; next }
depth > 0 {
    held = held $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0 && held !~ /timing_type : hold_rising/) {
        printf "%s", held
    }
    next
}
{ print }
