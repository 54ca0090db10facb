# the kit's cell views carry timing groups on output pins
suppress_message STA 1212

foreach file $::env(LIBERTY) {
  read_liberty $file
}
