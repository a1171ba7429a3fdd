# Extraction rules with three models: the kit's own (0), and every wire resistance and
# capacitance scaled up (1, maximum) and down (2, minimum) by the share given as spread

BEGIN {
    if (spread <= 0 || spread >= 1) {
        print "rc_corners.awk: spread must lie between 0 and 1" > "/dev/stderr"
        failed = 1
        exit 1
    }
}

/^DensityRate/ {
    if ($2 != 1) {
        print "rc_corners.awk: the rules already hold " $2 " models" > "/dev/stderr"
        failed = 1
        exit 1
    }
    print "DensityRate 3  0 1 2"
    next
}

/^DensityModel 0/ {
    body = 1
}

body {
    lines[++count] = $0
    next
}

{
    print
}

END {
    if (failed) {
        exit 1
    }
    if (!count) {
        print "rc_corners.awk: no model in the rules" > "/dev/stderr"
        exit 1
    }
    scale[0] = 1
    scale[1] = 1 + spread
    scale[2] = 1 - spread
    for (model = 0; model < 3; model++) {
        for (i = 1; i <= count; i++) {
            line = lines[i]
            # Table rows are distance, coupling, fringe and resistance
            if (line ~ /DensityModel 0$/) {
                sub(/0$/, model, line)
            } else if (model && split(line, field, " ") == 4 && field[1] ~ /^[0-9.]/) {
                line = field[1] " " field[2] * scale[model] " " field[3] * scale[model] " " field[4] * scale[model]
            }
            print line
        }
    }
}
