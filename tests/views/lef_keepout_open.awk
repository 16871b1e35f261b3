$1 == "SIZE" { width = $2 }
$1 == "OBS" { obstruction = 1 }
obstruction && $1 == "LAYER" { layer = $2 }
obstruction && layer == "M6" && $1 == "RECT" && $2 >= width - 30 && $5 <= 30 { next }
{ print }
