# every cell of spare group 12 taken out of the components
/^ *- spare_12_[a-z0-9]*_[0-9]* /d
