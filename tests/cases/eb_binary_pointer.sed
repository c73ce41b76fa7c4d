s/return position \^ (position >> 1);/return position;/
