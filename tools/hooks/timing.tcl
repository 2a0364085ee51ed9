# timing and repair read the slow corner as sign-off does, with estimated wires
set_signoff_aim -placed
