held_access
