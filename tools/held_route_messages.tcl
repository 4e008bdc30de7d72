# The router's message for a pin without an access point, which the ECO's held route reads from the log of
# its routing session to free the wires over that pin on the next try.
set shut_pin_message {No access point for (\S+) \(}
