# scan inputs that take a spare buffer as a hold delay after LOG_STOP, from the sign-off of the changed layout
