s/assign filtered = zero\[STAGES - 1\] ? carried_estimate\[STAGES - 1\] : quotient;/assign filtered = quotient;/
