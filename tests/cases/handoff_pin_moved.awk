# Abstract with one pin moved

# Shift the rectangle of hit_valid 10 um up the west edge, off the pin
# shape and the label that the layout has for it.
$1 == "PIN" && $2 == "hit_valid" {
    moving = 1
}

moving && $1 == "RECT" {
    $3 += 10
    $5 += 10
    moving = 0
}

{
    print
}
