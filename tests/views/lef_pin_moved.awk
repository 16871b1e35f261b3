/^  PIN clk$/ { inside = 1 }
inside && $1 == "RECT" { $3 += 10; $5 += 10; $0 = "        " $0 }
/^  END clk$/ { inside = 0 }
{ print }
